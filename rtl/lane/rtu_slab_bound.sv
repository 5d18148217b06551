module rtu_slab_bound #(
  parameter bit ROUND_UP = 1'b0,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           plane,
  input  logic [23:0]          scale_significand,
  input  logic [25:0]          scale_triple,
  input  logic                 scale_zero,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic                 base_frame,
  input  logic [4:0]           frame_shift,
  input  logic [34:0]          window,
  input  logic [31:0]          base,
  input  logic [9:0]           base_offset,
  input  logic                 scale_sign,
  input  logic [9:0]           scale_offset,
  output logic [31:0]          bound,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam logic [30:0] INFINITY = 31'h7f800000;
  localparam logic [30:0] LARGEST = 31'h7f7fffff;
  localparam logic [30:0] SMALLEST = 31'h00800000;

  // stage 1: plane product, the upper half for both carries from the lower
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [16:0] product_low;
  logic [15:0] product_high;
  logic [15:0] product_high_carried;

  rtu_plane_multiplier u_multiply (
    .plane    (plane),
    .single   (scale_significand),
    .triple   (scale_triple),
    .sum_row  (product_sum),
    .carry_row(product_carry)
  );

  rtu_prefix_adder #(
    .WIDTH(17)
  ) u_add_low (
    .a       ({1'b0, product_sum[15:0]}),
    .b       ({1'b0, product_carry[15:0]}),
    .carry_in(1'b0),
    .sum     (product_low)
  );

  rtu_compound_adder #(
    .WIDTH(16)
  ) u_add_high (
    .a           (product_sum[31:16]),
    .b           (product_carry[31:16]),
    .sum         (product_high),
    .sum_plus_one(product_high_carried)
  );

  logic [16:0]          stage1_low;
  logic [15:0]          stage1_high;
  logic [15:0]          stage1_high_carried;
  logic                 stage1_product_zero;
  logic [TAG_WIDTH-1:0] stage1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_low <= '0;
      stage1_high <= '0;
      stage1_high_carried <= '0;
      stage1_product_zero <= 1'b0;
      stage1_tag <= '0;
    end else begin
      stage1_low <= product_low;
      stage1_high <= product_high;
      stage1_high_carried <= product_high_carried;
      stage1_product_zero <= (plane == 8'd0) | scale_zero;
      stage1_tag <= tag_in;
    end
  end

  // stage 2: the product placed in the window
  logic [31:0] product;
  logic [23:0] product_top;
  logic [23:0] product_far;
  logic [36:0] product_window;

  assign product = {stage1_low[16] ? stage1_high_carried : stage1_high, stage1_low[15:0]};
  assign product_top = {product[31:9], product[8] | (|product[7:0])};

  rtu_jam_shifter #(
    .WIDTH      (24),
    .SHIFT_WIDTH(5)
  ) u_far_align (
    .value  (product_top),
    .amount (frame_shift),
    .shifted(product_far)
  );

  always_comb begin
    if (stage1_product_zero) begin
      product_window = '0;
    end else if (base_frame) begin
      product_window = {13'd0, product_far};
    end else begin
      product_window = {3'b000, product, 2'b00};
    end
  end

  logic [36:0]          stage2_product;
  logic                 stage2_product_zero;
  logic                 stage2_base_frame;
  logic [TAG_WIDTH-1:0] stage2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_product <= '0;
      stage2_product_zero <= 1'b0;
      stage2_base_frame <= 1'b0;
      stage2_tag <= '0;
    end else begin
      stage2_product <= product_window;
      stage2_product_zero <= stage1_product_zero;
      stage2_base_frame <= base_frame;
      stage2_tag <= stage1_tag;
    end
  end

  // stage 3: add the product to the base
  logic [36:0] base_window;
  logic        base_zero;
  logic        base_special;
  logic [36:0] sum;
  logic        sum_negative;
  logic        zero_sign;

  assign base_zero = base[30:23] == 8'd0;
  assign base_special = base[30:23] == 8'hff;

  // a zero product leaves the base alone, so the base takes its own frame
  assign base_window = stage2_product_zero ? {11'd0, ~base_zero, base[22:0], 2'b00} : {2'b00, window};

  rtu_magnitude_adder #(
    .WIDTH(37)
  ) u_add (
    .a        (base_window),
    .b        (stage2_product),
    .subtract (base[31] ^ scale_sign),
    .magnitude(sum),
    .negative (sum_negative)
  );

  // sum of two zeros: their sign when they agree, else the rounding direction's
  assign zero_sign = (base[31] == scale_sign) ? base[31] : ~ROUND_UP;

  logic [36:0]          stage3_sum;
  logic                 stage3_sign;
  logic [9:0]           stage3_offset;
  logic                 stage3_nan;
  logic                 stage3_infinite;
  logic                 stage3_both_zero;
  logic [TAG_WIDTH-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_sum <= '0;
      stage3_sign <= 1'b0;
      stage3_offset <= '0;
      stage3_nan <= 1'b0;
      stage3_infinite <= 1'b0;
      stage3_both_zero <= 1'b0;
      stage3_tag <= '0;
    end else begin
      stage3_sum <= sum;
      stage3_sign <= base_special ? base[31] : (base_zero & stage2_product_zero) ? zero_sign : base[31] ^ sum_negative;
      stage3_offset <= (stage2_product_zero | stage2_base_frame) ? base_offset : scale_offset;
      stage3_nan <= base_special & (|base[22:0]);
      stage3_infinite <= base_special & ~(|base[22:0]);
      stage3_both_zero <= base_zero & stage2_product_zero;
      stage3_tag <= stage2_tag;
    end
  end

  // stage 4: normalize
  logic [35:0] fraction;
  logic [5:0]  leading_zeros;
  logic        sum_zero;

  rtu_normalizer #(
    .WIDTH(37)
  ) u_normalize (
    .value     (stage3_sum),
    .fraction  (fraction),
    .count     (leading_zeros),
    .zero      (sum_zero)
  );

  logic [35:0]          stage4_fraction;
  logic [5:0]           stage4_count;
  logic [9:0]           stage4_offset;
  logic                 stage4_sign;
  logic                 stage4_zero;
  logic                 stage4_nan;
  logic                 stage4_infinite;
  logic                 stage4_both_zero;
  logic [TAG_WIDTH-1:0] stage4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_fraction <= '0;
      stage4_count <= '0;
      stage4_offset <= '0;
      stage4_sign <= 1'b0;
      stage4_zero <= 1'b0;
      stage4_nan <= 1'b0;
      stage4_infinite <= 1'b0;
      stage4_both_zero <= 1'b0;
      stage4_tag <= '0;
    end else begin
      stage4_fraction <= fraction;
      stage4_count <= leading_zeros;
      stage4_offset <= stage3_offset + 10'd1;
      stage4_sign <= stage3_sign;
      stage4_zero <= sum_zero;
      stage4_nan <= stage3_nan;
      stage4_infinite <= stage3_infinite;
      stage4_both_zero <= stage3_both_zero;
      stage4_tag <= stage3_tag;
    end
  end

  // stage 5: round to binary32 in the bound's direction
  logic        away;
  logic        inexact;
  logic [9:0]  exponent;
  logic [9:0]  exponent_up;
  logic [23:0] rounded;
  logic [7:0]  final_exponent;
  logic        overflow;
  logic [31:0] result;

  assign away = ROUND_UP ? ~stage4_sign : stage4_sign;
  assign inexact = |stage4_fraction[12:0];

  // both exponents are formed beside the increment, which only selects one;
  // the offset is held plus one, so adding the complemented count subtracts it
  rtu_compound_adder #(
    .WIDTH(10)
  ) u_exponent (
    .a           (stage4_offset),
    .b           (~{4'd0, stage4_count}),
    .sum         (exponent),
    .sum_plus_one(exponent_up)
  );

  rtu_prefix_adder #(
    .WIDTH(24)
  ) u_round (
    .a       ({1'b0, stage4_fraction[35:13]}),
    .b       (24'd0),
    .carry_in(away & inexact),
    .sum     (rounded)
  );

  assign final_exponent = rounded[23] ? exponent_up[7:0] : exponent[7:0];
  assign overflow = rounded[23] ? ($signed(exponent_up) > 10'sd254) : ($signed(exponent) > 10'sd254);

  always_comb begin
    if (stage4_nan) begin
      result = 32'h7fc00000;
    end else if (stage4_infinite) begin
      result = {stage4_sign, INFINITY};
    end else if (stage4_both_zero) begin
      result = {stage4_sign, 31'd0};
    end else if (stage4_zero) begin
      result = {~ROUND_UP, 31'd0};
    end else if ($signed(exponent) < 10'sd1) begin
      result = {stage4_sign, away ? SMALLEST : 31'd0};
    end else if (overflow) begin
      result = {stage4_sign, away ? INFINITY : LARGEST};
    end else begin
      result = {stage4_sign, final_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= '0;
      tag_out <= '0;
    end else begin
      bound <= result;
      tag_out <= stage4_tag;
    end
  end

endmodule
