module rtu_node_cache_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l1_fill_valid,
  input  logic [255:0] l1_fill_data,
  output logic         complete,
  output logic [255:0] low,
  output logic [255:0] high
);

  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_high;
  logic low_enable;
  logic high_enable;
  logic low_clk;
  logic high_clk;

  // fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= l1_fill_valid;
      beat_data <= l1_fill_data;
    end
  end

  // beats alternate low and high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_high <= 1'b0;
    end else if (beat_valid) begin
      beat_high <= ~beat_high;
    end
  end

  // the high beat in the input register completes the fill, and its bank reads the tag
  // word in this slot
  assign complete = beat_valid & beat_high;

  // fill buffer
  assign low_enable = beat_valid & ~beat_high | ~rst_n;
  assign high_enable = complete | ~rst_n;

  rtu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .clk_gated   (low_clk)
  );

  rtu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .clk_gated   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      low <= '0;
    end else begin
      low <= beat_data;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      high <= '0;
    end else begin
      high <= beat_data;
    end
  end

endmodule
