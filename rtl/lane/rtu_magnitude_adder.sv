module rtu_magnitude_adder #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] magnitude,
  output logic             negative
);

  logic [WIDTH-1:0] operand;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] sum_plain;
  logic [WIDTH-1:0] sum_plus_one;
  logic             borrow_free;

  assign operand = b ^ {WIDTH{subtract}};

  rtu_carry_prefix #(
    .WIDTH(WIDTH)
  ) u_prefix (
    .generate_in  (a & operand),
    .propagate_in (a | operand),
    .generate_out (group_generate),
    .propagate_out(group_propagate)
  );

  // a + ~b and a + ~b + 1 share one carry tree
  assign sum_plain = a ^ operand ^ {group_generate[WIDTH-2:0], 1'b0};
  assign sum_plus_one = a ^ operand ^ {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};
  assign borrow_free = group_generate[WIDTH-1] | group_propagate[WIDTH-1];

  always_comb begin
    if (!subtract) begin
      magnitude = sum_plain;
      negative = 1'b0;
    end else if (borrow_free) begin
      magnitude = sum_plus_one;
      negative = 1'b0;
    end else begin
      magnitude = ~sum_plain;
      negative = 1'b1;
    end
  end

endmodule
