module rtu_lane_round_robin #(
  parameter int WIDTH = 64,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  logic [WIDTH-1:0]       above_q;
  logic [WIDTH-1:0]       above;
  logic [WIDTH-1:0]       masked;
  logic [WIDTH-1:0]       chosen;
  logic [WIDTH-1:0]       chosen_prefix;
  logic [WIDTH-1:0]       grant;

  // requests above the last grant first, then from the bottom; the mask is registered,
  // formed from the encoded grant so that the pick and its update stay short
  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      above[position] = (INDEX_WIDTH'(position) > grant_index);
    end
  end

  assign masked = request & above_q;
  assign chosen = (|masked) ? masked : request;

  // bit i is the or of bits i and below, in log depth
  always_comb begin
    chosen_prefix = chosen;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      chosen_prefix = chosen_prefix | (chosen_prefix << shift);
    end
  end

  assign grant = chosen & ~(chosen_prefix << 1);
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (grant[position]) begin
        grant_index = grant_index | INDEX_WIDTH'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && grant_valid) begin
      above_q <= above;
    end
  end

endmodule
