module rtu_plane_multiplier (
  input  logic [7:0]  plane,
  input  logic [23:0] single,
  input  logic [25:0] triple,
  output logic [31:0] sum_row,
  output logic [31:0] carry_row
);

  // one row for each two plane bits, picking 0, 1, 2 or 3 times the
  // significand; three times it is formed once per node in setup
  logic [4*32-1:0] rows;

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [1:0]  value;
    logic [25:0] multiple;

    assign value = plane[2*digit +: 2];

    always_comb begin
      case (value)
        2'd0: multiple = 26'd0;
        2'd1: multiple = {2'b00, single};
        2'd2: multiple = {1'b0, single, 1'b0};
        default: multiple = triple;
      endcase
    end

    assign rows[32*digit +: 32] = 32'(multiple) << (2 * digit);
  end

  rtu_carry_save_tree #(
    .ROWS (4),
    .WIDTH(32)
  ) u_tree (
    .rows     (rows),
    .sum_row  (sum_row),
    .carry_row(carry_row)
  );

endmodule
