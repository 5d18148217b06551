module rtu_node_cache_mshr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // compare of the request in the tag slot
  input  logic             lookup,
  input  logic [23:0]      lookup_line,
  input  logic             lookup_hit,
  input  logic             lookup_woken,
  input  logic [1:0]       lookup_entry,
  input  logic [1:0]       set_valid,
  input  logic             set_evict,
  output logic [1:0]       result_kind,
  output logic [1:0]       result_entry,
  output logic             allocate,

  // fill
  input  logic [1:0]       fill_entry,
  input  logic             fill_write,
  output logic [23:0]      fill_line,
  output logic             fill_way,

  // l1 request addresses
  output logic [3:0][23:0] line,
  output logic             held
);

  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindMiss = 2'd2;
  localparam logic [1:0] KindRetry = 2'd3;

  logic [3:0] entry_held;
  logic [3:0] entry_pinned;
  logic [3:0] entry_way;
  logic [3:0][8:0] entry_count;

  logic [23:0] entry_line;
  logic [3:0] match;
  logic [1:0] match_entry;
  logic [1:0] claimed;
  logic [1:0] usable;
  logic free_found;
  logic [1:0] free_entry;
  logic victim;
  logic joined;
  logic release_read;
  logic woken_read;
  logic [1:0] count_entry;
  logic [8:0] count_next;

  // the line's own register, if one holds it
  always_comb begin
    match_entry = '0;
    claimed = '0;
    for (int entry = 0; entry < 4; entry++) begin
      entry_line = line[entry];
      match[entry] = entry_held[entry] && !entry_pinned[entry] && entry_line == lookup_line;
      if (match[entry]) begin
        match_entry = 2'(entry);
      end
      if (entry_held[entry] && entry_line[4:0] == lookup_line[4:0]) begin
        claimed[entry_way[entry]] = 1'b1;
      end
    end
  end

  // lowest free register
  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (!entry_held[entry]) begin
        free_found = 1'b1;
        free_entry = 2'(entry);
      end
    end
  end

  // victim: a way that no held register names, an empty one first
  assign usable = ~claimed;

  always_comb begin
    victim = usable[1];
    if (usable == 2'b11) begin
      victim = set_evict;
      if (!set_valid[1]) begin
        victim = 1'b1;
      end
      if (!set_valid[0]) begin
        victim = 1'b0;
      end
    end
  end

  // hit, join, allocate or retry
  assign woken_read = lookup & lookup_hit & lookup_woken & entry_pinned[lookup_entry];
  assign release_read = woken_read & entry_count[lookup_entry] == 9'd1;
  assign joined = lookup & ~lookup_hit & ~lookup_woken & (match != '0);
  assign allocate = lookup & ~lookup_hit & ~lookup_woken & (match == '0) & free_found & (usable != '0);

  // one slot either joins or reads woken, so the two share one adder
  assign count_entry = joined ? match_entry : lookup_entry;
  assign count_next = entry_count[count_entry] + (joined ? 9'd1 : 9'h1ff);

  always_comb begin
    result_kind = KindRetry;
    result_entry = '0;
    if (lookup_hit) begin
      result_kind = KindHit;
    end else if (joined) begin
      result_kind = KindMiss;
      result_entry = match_entry;
    end else if (allocate) begin
      result_kind = KindMiss;
      result_entry = free_entry;
    end
  end

  // table updates at the compare edge
  // A fill write and a compare may change one register at one edge, and both are kept.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_held <= '0;
      entry_pinned <= '0;
      entry_way <= '0;
      entry_count <= '0;
      line <= '0;
    end else begin
      if (fill_write) begin
        entry_pinned[fill_entry] <= 1'b1;
      end
      if (allocate) begin
        entry_held[free_entry] <= 1'b1;
        entry_pinned[free_entry] <= 1'b0;
        entry_way[free_entry] <= victim;
        entry_count[free_entry] <= 9'd1;
        line[free_entry] <= lookup_line;
      end
      if (joined || woken_read) begin
        entry_count[count_entry] <= count_next;
      end
      if (release_read) begin
        entry_held[lookup_entry] <= 1'b0;
        entry_pinned[lookup_entry] <= 1'b0;
      end
    end
  end

  assign fill_line = line[fill_entry];
  assign fill_way = entry_way[fill_entry];
  assign held = entry_held != '0;

endmodule
