module rtu_booth_multiplier #(
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int PRODUCT_WIDTH = MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH
) (
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [PRODUCT_WIDTH-1:0]      sum_row,
  output logic [PRODUCT_WIDTH-1:0]      carry_row
);

  // radix-4 digits of an unsigned multiplier of even width
  localparam int DIGITS = MULTIPLIER_WIDTH / 2 + 1;
  localparam int ROWS = DIGITS + 1;

  // each row carries its sign as ~s above the partial product, so the rows
  // together owe minus 2^(n+1+2k) for every digit k, added here once
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (MULTIPLICAND_WIDTH + 1 + 2 * k < PRODUCT_WIDTH) begin
        value = value - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 1 + 2 * k));
      end
    end
    return value;
  endfunction

  logic [MULTIPLIER_WIDTH+2:0] extended;
  logic [DIGITS-1:0]           negative;
  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  assign extended = {2'b00, multiplier, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic                        one;
    logic                        two;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] partial;
    logic [PRODUCT_WIDTH-1:0]    row;

    assign one = extended[2*k+1] ^ extended[2*k];
    assign two = (extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k]) | (~extended[2*k+2] & extended[2*k+1] & extended[2*k]);
    assign negative[k] = extended[2*k+2] & ~(extended[2*k+1] & extended[2*k]);
    assign magnitude = ({(MULTIPLICAND_WIDTH+1){one}} & {1'b0, multiplicand}) | ({(MULTIPLICAND_WIDTH+1){two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {(MULTIPLICAND_WIDTH+1){negative[k]}};

    // the +1 of the previous row's negation sits in the two free bits below this row
    if (k == 0) begin : g_first
      assign row = PRODUCT_WIDTH'({~negative[k], partial});
    end else begin : g_next
      assign row = (PRODUCT_WIDTH'({~negative[k], partial}) << (2 * k)) | (PRODUCT_WIDTH'(negative[k-1]) << (2 * k - 2));
    end

    assign rows[k*PRODUCT_WIDTH +: PRODUCT_WIDTH] = row;
  end

  assign rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = sign_constant();

  rtu_carry_save_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows     (rows),
    .sum_row  (sum_row),
    .carry_row(carry_row)
  );

endmodule
