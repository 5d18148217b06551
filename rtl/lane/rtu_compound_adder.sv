module rtu_compound_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  logic [WIDTH-2:0] group_generate;
  logic [WIDTH-2:0] group_propagate;

  // a + b and a + b + 1 share one carry tree
  rtu_carry_prefix #(
    .WIDTH(WIDTH - 1)
  ) u_prefix (
    .generate_in  (a[WIDTH-2:0] & b[WIDTH-2:0]),
    .propagate_in (a[WIDTH-2:0] | b[WIDTH-2:0]),
    .generate_out (group_generate),
    .propagate_out(group_propagate)
  );

  assign sum = a ^ b ^ {group_generate, 1'b0};
  assign sum_plus_one = a ^ b ^ {group_generate | group_propagate, 1'b1};

endmodule
