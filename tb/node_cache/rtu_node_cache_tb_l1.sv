module rtu_node_cache_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  image_version,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [31:0]  l1_req_addr,
  output logic         l1_fill_valid,
  output logic [255:0] l1_fill_data
);

  import rtu_node_cache_tb_pkg::*;

  localparam int DEPTH = 32;

  // settings, changed by the bench between phases
  int unsigned ready_pct = 100;
  int unsigned latency_min = 2;
  int unsigned latency_max = 2;
  int unsigned gap_max = 0;
  bit hold = 0;
  int unsigned releases = 0;
  int unsigned random_state = 32'h2545f491;

  logic [25:0] queue_index [DEPTH];
  longint unsigned queue_due [DEPTH];
  int unsigned head = 0;
  int unsigned count = 0;
  longint unsigned last_due = 0;
  longint unsigned cycle = 0;
  bit high_next = 0;
  int unsigned gap_left = 0;
  logic [511:0] line;

  initial begin
    l1_req_ready = 1'b0;
    l1_fill_valid = 1'b0;
    l1_fill_data = '0;
  end

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // requests in order, fills in request order, low beat first
  always @(posedge clk) begin
    cycle++;
    l1_fill_valid <= 1'b0;
    if (!rst_n) begin
      // a reset drops every fill still owed
      head = 0;
      count = 0;
      high_next = 0;
      l1_req_ready <= 1'b0;
    end else begin
      if (l1_req_valid === 1'b1 && l1_req_ready === 1'b1 && count < DEPTH) begin
        longint unsigned due;
        due = cycle + longint'(latency_min + random_below(latency_max - latency_min + 1));
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        queue_index[(head + count) % DEPTH] = l1_req_addr[31:6];
        queue_due[(head + count) % DEPTH] = due;
        count++;
      end
      l1_req_ready <= random_below(100) < ready_pct;

      if (high_next) begin
        if (gap_left == 0) begin
          l1_fill_valid <= 1'b1;
          line = line_data(queue_index[head], image_version);
          l1_fill_data <= line[511:256];
          head = (head + 1) % DEPTH;
          count--;
          high_next = 0;
        end else begin
          gap_left--;
        end
      end else if (count > 0 && queue_due[head] <= cycle && (!hold || releases > 0)) begin
        if (hold) begin
          releases--;
        end
        l1_fill_valid <= 1'b1;
        line = line_data(queue_index[head], image_version);
        l1_fill_data <= line[255:0];
        high_next = 1;
        gap_left = random_below(gap_max + 1);
      end
    end
  end

endmodule
