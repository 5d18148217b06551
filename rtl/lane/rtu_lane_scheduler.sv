module rtu_lane_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // ready rays and a free node-buffer entry
  input  logic [63:0] ready,
  input  logic [63:0] woken_ready,
  input  logic        entry_available,
  output logic        pick_valid,
  output logic [5:0]  pick_slot,

  // launch, one cycle after the pick
  output logic        launch_valid,
  output logic [5:0]  launch_slot,
  input  logic [25:0] launch_index,
  input  logic        launch_woken,
  input  logic [3:0]  launch_mshr,

  // node request port
  output logic        node_req_valid,
  output logic [25:0] node_req_index,
  output logic        node_req_woken,
  output logic [3:0]  node_req_mshr
);

  logic        woken_any;
  logic        woken_valid;
  logic [5:0]  woken_index;
  logic        ready_valid;
  logic [5:0]  ready_index;
  logic        launch_q;
  logic [5:0]  launch_slot_q;
  logic        request_valid_q;
  logic [25:0] request_index_q;
  logic        request_woken_q;
  logic [3:0]  request_mshr_q;

  // woken rays go first, because the node cache keeps their line pinned until each has read it
  assign woken_any = |woken_ready;

  rtu_lane_round_robin #(
    .WIDTH (64)
  ) u_woken_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (woken_ready),
    .advance     (pick_valid && woken_any),
    .grant_valid (woken_valid),
    .grant_index (woken_index)
  );

  rtu_lane_round_robin #(
    .WIDTH (64)
  ) u_ready_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (ready),
    .advance     (pick_valid && !woken_any),
    .grant_valid (ready_valid),
    .grant_index (ready_index)
  );

  assign pick_valid = entry_available && (woken_any ? woken_valid : ready_valid);
  assign pick_slot = woken_any ? woken_index : ready_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      launch_slot_q <= '0;
    end else begin
      launch_q <= pick_valid;
      launch_slot_q <= pick_slot;
    end
  end

  assign launch_valid = launch_q;
  assign launch_slot = launch_slot_q;

  // request flops drive the port directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_index_q <= '0;
      request_woken_q <= 1'b0;
      request_mshr_q <= '0;
    end else begin
      request_valid_q <= launch_q;
      request_index_q <= launch_index;
      request_woken_q <= launch_q && launch_woken;
      request_mshr_q <= launch_mshr;
    end
  end

  assign node_req_valid = request_valid_q;
  assign node_req_index = request_index_q;
  assign node_req_woken = request_woken_q;
  assign node_req_mshr = request_mshr_q;

endmodule
