module rtu_group_carry #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int PADDED = 1 << LEVELS;

  // balanced tree of generate and propagate pairs; padding bits pass carries
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = PADDED >> level;
    logic [COUNT-1:0] group_generate;
    logic [COUNT-1:0] group_propagate;

    if (level == 0) begin : g_bits
      assign group_generate = PADDED'(a & b);
      assign group_propagate = {{(PADDED-WIDTH){1'b1}}, a | b};
    end else begin : g_pairs
      for (genvar i = 0; i < COUNT; i++) begin : g_pair
        assign group_generate[i] = g_level[level-1].group_generate[2*i+1] | (g_level[level-1].group_propagate[2*i+1] & g_level[level-1].group_generate[2*i]);
        assign group_propagate[i] = g_level[level-1].group_propagate[2*i+1] & g_level[level-1].group_propagate[2*i];
      end
    end
  end

  logic low_carry;

  assign low_carry = g_level[LEVELS-1].group_generate[0] | (g_level[LEVELS-1].group_propagate[0] & carry_in);
  assign carry_out = g_level[LEVELS-1].group_generate[1] | (g_level[LEVELS-1].group_propagate[1] & low_carry);

endmodule
