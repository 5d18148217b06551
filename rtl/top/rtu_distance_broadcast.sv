module rtu_distance_broadcast (
  input  logic        clk,
  input  logic        rst_n,

  // distance port
  input  logic        dist_valid,
  input  logic [39:0] dist_data,

  // lanes
  output logic        lane_dist_valid,
  output logic [39:0] lane_dist_data,
  input  logic [3:0]  dist_match,

  // to the register region
  output logic        dropped
);

  logic [2:0] sent;
  logic [3:0] dist_match_q;

  // input register, which drives all four lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_dist_valid <= 1'b0;
      lane_dist_data <= '0;
    end else begin
      lane_dist_valid <= dist_valid;
      lane_dist_data <= dist_data;
    end
  end

  // a lane answers in the second cycle after the distance reaches it,
  // and the answer is registered here once more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      dist_match_q <= '0;
      dropped <= 1'b0;
    end else begin
      sent <= {sent[1:0], lane_dist_valid};
      dist_match_q <= dist_match;
      dropped <= sent[2] && dist_match_q == '0;
    end
  end

endmodule
