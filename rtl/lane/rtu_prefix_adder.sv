module rtu_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-2:0] group_generate;
  logic [WIDTH-2:0] group_propagate;
  logic [WIDTH-1:0] carry;

  // the top bit needs no carry out
  rtu_carry_prefix #(
    .WIDTH(WIDTH - 1)
  ) u_prefix (
    .generate_in  (a[WIDTH-2:0] & b[WIDTH-2:0]),
    .propagate_in (a[WIDTH-2:0] | b[WIDTH-2:0]),
    .generate_out (group_generate),
    .propagate_out(group_propagate)
  );

  assign carry = {group_generate | (group_propagate & {(WIDTH-1){carry_in}}), carry_in};
  assign sum = a ^ b ^ carry;

endmodule
