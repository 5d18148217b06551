module rtu_carry_prefix #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // sklansky tree, bit i ends with the group of bits i down to 0
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] previous_generate;
    logic [WIDTH-1:0] previous_propagate;

    if (level == 0) begin : g_first
      assign previous_generate = generate_in;
      assign previous_propagate = propagate_in;
    end else begin : g_next
      assign previous_generate = g_level[level-1].group_generate;
      assign previous_propagate = g_level[level-1].group_propagate;
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int LOWER = ((i >> level) << level) - 1;
        assign group_generate[i] = previous_generate[i] | (previous_propagate[i] & previous_generate[LOWER]);
        assign group_propagate[i] = previous_propagate[i] & previous_propagate[LOWER];
      end else begin : g_keep
        assign group_generate[i] = previous_generate[i];
        assign group_propagate[i] = previous_propagate[i];
      end
    end
  end

  assign generate_out = g_level[LEVELS-1].group_generate;
  assign propagate_out = g_level[LEVELS-1].group_propagate;

endmodule
