module rtu_lane_slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // dispatch
  input  logic        disp_valid,
  input  logic [7:0]  disp_tag,
  input  logic [25:0] disp_root,
  output logic [5:0]  free_slot,

  // scheduler and launch
  output logic [63:0] ready,
  output logic [63:0] woken_ready,
  input  logic        pick_valid,
  input  logic [5:0]  pick_slot,
  input  logic [5:0]  launch_slot,
  output logic [25:0] launch_index,
  output logic        launch_woken,
  output logic [3:0]  launch_mshr,
  output logic        launch_backtrack,
  output logic [1:0]  launch_came_from,

  // node responses and wakes
  input  logic        response_valid,
  input  logic [5:0]  response_slot,
  input  logic [1:0]  response_kind,
  input  logic [3:0]  response_mshr,
  input  logic        wake_valid,
  input  logic [3:0]  wake_mshr,

  // node results
  input  logic [5:0]  result_slot,
  output logic [7:0]  result_stack,
  input  logic        group_start,
  input  logic [5:0]  group_slot,
  input  logic        commit_valid,
  input  logic [5:0]  commit_slot,
  input  logic [25:0] commit_index,
  input  logic        commit_backtrack,
  input  logic [1:0]  commit_came_from,
  input  logic [7:0]  commit_stack,
  input  logic        commit_leaf,
  input  logic        commit_done,
  input  logic        commit_ends,

  // feed
  input  logic [5:0]  feed_slot,
  output logic        feed_distance_valid,

  // leaf and end records
  input  logic        record_sent,
  input  logic [5:0]  record_slot,
  input  logic        record_last,
  input  logic        end_sent,
  input  logic [5:0]  end_slot,
  output logic [63:0] done,
  input  logic [5:0]  tag_slot,
  output logic [7:0]  tag,

  // distances
  input  logic        dist_valid,
  input  logic [7:0]  dist_tag,
  output logic        match_any,
  output logic [5:0]  match_slot,
  output logic        match_last,
  input  logic        distance_last,
  input  logic [5:0]  distance_last_slot,
  input  logic        distance_set,
  input  logic [5:0]  distance_set_slot,
  input  logic [5:0]  distance_check_slot,
  output logic        distance_check_valid,

  output logic        busy
);

  localparam logic [2:0] StateFree = 3'd0;
  localparam logic [2:0] StateReady = 3'd1;
  localparam logic [2:0] StateFetch = 3'd2;
  localparam logic [2:0] StateParked = 3'd3;
  localparam logic [2:0] StateTest = 3'd4;
  localparam logic [2:0] StateLeaf = 3'd5;
  localparam logic [2:0] StateDone = 3'd6;

  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindMiss = 2'd2;

  localparam int PathWidth = 37;

  logic [2:0]           state_q [64];
  logic [7:0]           tag_q [64];
  logic [PathWidth-1:0] path_q [64];
  logic [3:0]           mshr_q [64];
  logic [2:0]           outstanding_q [64];
  logic [63:0]          woken_q;
  logic [63:0]          sending_q;
  logic [63:0]          ends_q;
  logic [63:0]          distance_valid_q;
  logic [5:0]           free_slot_q;
  logic                 busy_q;

  logic [63:0]          free;
  logic [63:0]          allocate;
  logic [63:0]          match;
  logic [63:0]          last_pending;
  logic [63:0]          free_after;
  logic [63:0]          free_prefix;
  logic [63:0]          free_first;
  logic [5:0]           free_next;
  logic [7:0]           tag_bus;
  logic [PathWidth-1:0] allocate_bus;
  logic [PathWidth-1:0] commit_bus;

  // shared write buses, cleared during reset so that gated registers reset too
  assign tag_bus = disp_tag & {8{rst_n}};
  assign allocate_bus = {disp_root, 11'd0} & {PathWidth{rst_n}};
  assign commit_bus = {commit_index, commit_backtrack, commit_came_from, commit_stack} & {PathWidth{rst_n}};

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic       picked;
    logic       responded;
    logic       woken_now;
    logic       committed;
    logic       distances_done;
    logic       ended;
    logic       sent;
    logic       sent_last;
    logic       started;
    logic       path_enable;
    logic       tag_enable;
    logic       path_clock;
    logic       tag_clock;
    logic [2:0] state_next;

    assign allocate[slot] = disp_valid && (free_slot_q == 6'(slot));
    assign picked = pick_valid && (pick_slot == 6'(slot));
    assign responded = response_valid && (response_slot == 6'(slot));
    assign woken_now = wake_valid && (wake_mshr == (responded ? response_mshr : mshr_q[slot]));
    assign committed = commit_valid && (commit_slot == 6'(slot));
    assign distances_done = distance_last && (distance_last_slot == 6'(slot));
    assign ended = end_sent && (end_slot == 6'(slot));
    assign sent = record_sent && (record_slot == 6'(slot));
    assign sent_last = sent && record_last;
    assign started = group_start && (group_slot == 6'(slot));

    always_comb begin
      state_next = state_q[slot];
      case (state_q[slot])
        StateFree: begin
          if (allocate[slot]) begin
            state_next = StateReady;
          end
        end
        StateReady: begin
          if (picked) begin
            state_next = StateFetch;
          end
        end
        StateFetch: begin
          if (responded) begin
            if (response_kind == KindHit) begin
              state_next = StateTest;
            end else if (response_kind == KindMiss && !woken_now) begin
              state_next = StateParked;
            end else begin
              state_next = StateReady;
            end
          end
        end
        StateParked: begin
          if (woken_now) begin
            state_next = StateReady;
          end
        end
        StateTest: begin
          if (committed) begin
            if (commit_leaf) begin
              state_next = StateLeaf;
            end else if (commit_done) begin
              state_next = StateDone;
            end else begin
              state_next = StateReady;
            end
          end
        end
        StateLeaf: begin
          if (distances_done) begin
            state_next = ends_q[slot] ? StateDone : StateReady;
          end
        end
        StateDone: begin
          if (ended) begin
            state_next = StateFree;
          end
        end
        default: begin
          state_next = StateFree;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[slot] <= StateFree;
        mshr_q[slot] <= '0;
        outstanding_q[slot] <= '0;
        woken_q[slot] <= 1'b0;
        sending_q[slot] <= 1'b0;
        ends_q[slot] <= 1'b0;
        distance_valid_q[slot] <= 1'b0;
      end else begin
        state_q[slot] <= state_next;

        // a miss parks the ray on its mshr, and the wake of that mshr frees it
        if (responded && response_kind == KindMiss) begin
          mshr_q[slot] <= response_mshr;
        end
        if (allocate[slot] || (responded && response_kind == KindHit)) begin
          woken_q[slot] <= 1'b0;
        end else if (woken_now && (state_q[slot] == StateParked || (responded && response_kind == KindMiss))) begin
          woken_q[slot] <= 1'b1;
        end

        // leaf records owed a distance
        outstanding_q[slot] <= outstanding_q[slot] + 3'(sent) - 3'(match[slot]);
        if (started) begin
          sending_q[slot] <= 1'b1;
        end else if (sent_last) begin
          sending_q[slot] <= 1'b0;
        end
        if (committed) begin
          ends_q[slot] <= commit_ends;
        end
        if (allocate[slot]) begin
          distance_valid_q[slot] <= 1'b0;
        end else if (distance_set && distance_set_slot == 6'(slot)) begin
          distance_valid_q[slot] <= 1'b1;
        end
      end
    end

    // next node, backtrack state and stack control, written at dispatch and at each commit
    assign path_enable = allocate[slot] || committed || !rst_n;

    rtu_clock_gate u_path_gate (
      .clk         (clk),
      .enable      (path_enable),
      .test_enable (scan_en),
      .clk_gated   (path_clock)
    );

    logic [PathWidth-1:0] path_register;

    always_ff @(posedge path_clock) begin
      path_register <= allocate[slot] ? allocate_bus : commit_bus;
    end

    assign path_q[slot] = path_register;

    assign tag_enable = allocate[slot] || !rst_n;

    rtu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .clk_gated   (tag_clock)
    );

    logic [7:0] tag_register;

    always_ff @(posedge tag_clock) begin
      tag_register <= tag_bus;
    end

    assign tag_q[slot] = tag_register;

    assign free[slot] = (state_q[slot] == StateFree);
    assign ready[slot] = (state_q[slot] == StateReady);
    assign woken_ready[slot] = ready[slot] && woken_q[slot];
    assign done[slot] = (state_q[slot] == StateDone);
    assign match[slot] = dist_valid && (outstanding_q[slot] != 3'd0) && (tag_q[slot] == dist_tag);
    assign last_pending[slot] = (outstanding_q[slot] == 3'd1) && !sending_q[slot];
  end

  // free slot for the next dispatch, never the one taken now
  assign free_after = free & ~allocate;

  always_comb begin
    free_prefix = free_after;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      free_prefix = free_prefix | (free_prefix << shift);
    end
  end

  assign free_first = free_after & ~(free_prefix << 1);

  always_comb begin
    free_next = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (free_first[slot]) begin
        free_next = free_next | 6'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_q <= '0;
      busy_q <= 1'b0;
    end else begin
      free_slot_q <= free_next;
      busy_q <= ~&free;
    end
  end

  assign free_slot = free_slot_q;
  assign busy = busy_q;

  // distance match over all 64 tags
  assign match_any = |match;
  assign match_last = |(match & last_pending);

  always_comb begin
    match_slot = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (match[slot]) begin
        match_slot = match_slot | 6'(slot);
      end
    end
  end

  // per-ray reads, as and-or over a decoded slot, which maps far smaller than a mux tree
  function automatic logic [63:0] decode(input logic [5:0] slot);
    logic [63:0] onehot;
    for (int position = 0; position < 64; position++) begin
      onehot[position] = (slot == 6'(position));
    end
    return onehot;
  endfunction

  logic [63:0] launch_select;
  logic [63:0] result_select;
  logic [63:0] tag_select;

  assign launch_select = decode(launch_slot);
  assign result_select = decode(result_slot);
  assign tag_select = decode(tag_slot);

  always_comb begin
    launch_index = '0;
    launch_backtrack = 1'b0;
    launch_came_from = '0;
    launch_woken = 1'b0;
    launch_mshr = '0;
    result_stack = '0;
    tag = '0;
    for (int slot = 0; slot < 64; slot++) begin
      launch_index = launch_index | (path_q[slot][36:11] & {26{launch_select[slot]}});
      launch_backtrack = launch_backtrack | (path_q[slot][10] & launch_select[slot]);
      launch_came_from = launch_came_from | (path_q[slot][9:8] & {2{launch_select[slot]}});
      launch_woken = launch_woken | (woken_q[slot] & launch_select[slot]);
      launch_mshr = launch_mshr | (mshr_q[slot] & {4{launch_select[slot]}});
      result_stack = result_stack | (path_q[slot][7:0] & {8{result_select[slot]}});
      tag = tag | (tag_q[slot] & {8{tag_select[slot]}});
    end
  end

  assign feed_distance_valid = distance_valid_q[feed_slot];
  assign distance_check_valid = distance_valid_q[distance_check_slot];

endmodule
