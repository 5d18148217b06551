module rtu_lane_float_less (
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic        less
);

  logic        left_nan;
  logic        right_nan;
  logic [31:0] left_key;
  logic [31:0] right_key;

  // subnormal operands count as zero of either sign, as in the box test
  function automatic logic [31:0] order_key(input logic [31:0] value);
    logic [31:0] key;
    if (value[30:23] == 8'd0) begin
      key = 32'h8000_0000;
    end else if (value[31]) begin
      key = ~value;
    end else begin
      key = value | 32'h8000_0000;
    end
    return key;
  endfunction

  assign left_nan = (left[30:23] == 8'hFF) && (left[22:0] != 23'd0);
  assign right_nan = (right[30:23] == 8'hFF) && (right[22:0] != 23'd0);
  assign left_key = order_key(left);
  assign right_key = order_key(right);
  assign less = !left_nan && !right_nan && (left_key < right_key);

endmodule
