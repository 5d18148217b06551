module rtu_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         junk_enable,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [31:0]  l1_req_addr,
  output logic         l1_fill_valid,
  output logic [255:0] l1_fill_data
);

  localparam int IMAGE_LINES = 16384;
  localparam int QUEUE_DEPTH = 64;
  localparam int OUTSTANDING_LIMIT = 16;

  // a value no image holds, to find lines that a file did not give
  localparam logic [7:0] UNREAD = 8'hd7;

  logic [511:0] image [IMAGE_LINES];
  int unsigned image_base = 0;
  int unsigned image_lines = 0;

  // settings, changed by the bench between phases
  int unsigned latency_min = 4;
  int unsigned latency_max = 40;
  int unsigned beat_gap_max = 2;
  int unsigned ready_pct = 80;

  int unsigned misses = 0;
  int unsigned requests = 0;
  int unsigned fills = 0;
  int unsigned discarded = 0;
  int unsigned most_outstanding = 0;
  longint unsigned cycle = 0;
  int unsigned random_state = 32'h9e3779b9;

  logic [31:0] queue_address [QUEUE_DEPTH];
  longint unsigned queue_due [QUEUE_DEPTH];
  int unsigned queue_head = 0;
  int unsigned queue_count = 0;
  longint unsigned last_due = 0;
  bit high_beat_next = 0;
  bit retire_now = 0;
  int unsigned gap_left = 0;

  initial begin
    l1_req_ready = 0;
    l1_fill_valid = 0;
    l1_fill_data = 0;
  end

  function automatic void miss(input string text);
    misses++;
    if (misses <= 20)
      $display("miss: l1: %s at %0t", text, $time);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_between(input int unsigned low, input int unsigned high);
    return (high <= low) ? low : low + random_below(high - low + 1);
  endfunction

  // the image is replaced in place, so lines that the new file leaves out keep old data
  task automatic load(input string path, input int unsigned base, input int unsigned lines);
    if (lines > IMAGE_LINES) begin
      miss($sformatf("image of %0d lines exceeds the model's %0d", lines, IMAGE_LINES));
      lines = IMAGE_LINES;
    end
    for (int unsigned line = 0; line < lines; line++)
      image[line] = {64{UNREAD}};
    $readmemh(path, image, 0, lines - 1);
    image_base = base;
    image_lines = lines;
    for (int unsigned line = 0; line < lines; line++)
      if (image[line] == {64{UNREAD}}) begin
        miss($sformatf("image %s has no line %0d", path, line));
        break;
      end
  endtask

  function automatic logic [511:0] line_at(input logic [31:0] address);
    int unsigned index;
    index = 32'(address[31:6]);
    if (index < image_base || index - image_base >= image_lines)
      return '0;
    return image[index - image_base];
  endfunction

  function automatic int unsigned slot(input int unsigned position);
    return (queue_head + position) % QUEUE_DEPTH;
  endfunction

  always @(posedge clk) begin
    longint unsigned due;

    cycle++;
    if (!rst_n) begin
      // Owed fills are dropped, because the port has no identifier to tell them from new ones.
      discarded += queue_count;
      queue_count = 0;
      high_beat_next = 0;
      retire_now = 0;
      last_due = 0;
      l1_req_ready <= 0;
      l1_fill_valid <= junk_enable && (random_below(2) == 0);
      l1_fill_data <= {8{random_state}};
    end else begin

      // request taken at this edge
      if (l1_req_valid && l1_req_ready) begin
        requests++;
        if (l1_req_addr[5:0] != 0)
          miss($sformatf("request address 0x%08h is not line aligned", l1_req_addr));
        if (32'(l1_req_addr[31:6]) < image_base || 32'(l1_req_addr[31:6]) - image_base >= image_lines)
          miss($sformatf("request for node %0d outside the image", l1_req_addr[31:6]));
        for (int unsigned position = 0; position < queue_count; position++)
          if (queue_address[slot(position)][31:6] == l1_req_addr[31:6])
            miss($sformatf("node %0d requested again while outstanding", l1_req_addr[31:6]));
        if (queue_count >= OUTSTANDING_LIMIT)
          miss($sformatf("request taken with %0d already outstanding", queue_count));
      end

      // the fill whose last beat the tile samples at this edge is complete
      if (retire_now) begin
        queue_head = slot(1);
        queue_count--;
        fills++;
        retire_now = 0;
      end

      if (l1_req_valid && l1_req_ready) begin
        if (queue_count < QUEUE_DEPTH) begin
          queue_address[slot(queue_count)] = l1_req_addr;
          due = cycle + 64'(random_between(latency_min, latency_max));
          if (due > last_due)
            last_due = due;
          queue_due[slot(queue_count)] = last_due;
          queue_count++;
        end
        if (queue_count > most_outstanding)
          most_outstanding = queue_count;
      end

      // beats in request order, low half first
      l1_fill_valid <= 0;
      if (high_beat_next) begin
        if (gap_left == 0) begin
          l1_fill_valid <= 1;
          l1_fill_data <= line_at(queue_address[queue_head])[511:256];
          high_beat_next = 0;
          retire_now = 1;
        end else begin
          gap_left--;
        end
      end else if (queue_count > 0 && cycle >= queue_due[queue_head]) begin
        l1_fill_valid <= 1;
        l1_fill_data <= line_at(queue_address[queue_head])[255:0];
        high_beat_next = 1;
        gap_left = random_below(beat_gap_max + 1);
      end

      l1_req_ready <= random_below(100) < ready_pct;
    end
  end

endmodule
