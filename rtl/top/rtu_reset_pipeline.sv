module rtu_reset_pipeline (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       node_cache_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       core_ready,
  output logic       axi_reset_n
);

  logic core_pin_rst_n;
  logic axi_pin_rst_n;

  // core reset, registered at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pin_rst_n <= 1'b0;
    end else begin
      core_pin_rst_n <= 1'b1;
    end
  end

  // one copy for each partition and each region of the top, placed near its loads
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      lane_rst_n <= '0;
      node_cache_rst_n <= 1'b0;
      west_rst_n <= 1'b0;
      east_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= '1;
      node_cache_rst_n <= 1'b1;
      west_rst_n <= 1'b1;
      east_rst_n <= 1'b1;
    end
  end

  // high once the partitions' own reset registers have let go
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // axi reset, registered at the pin and once more
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_pin_rst_n <= 1'b0;
    end else begin
      axi_pin_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_pin_rst_n) begin
      axi_reset_n <= 1'b0;
    end else begin
      axi_reset_n <= 1'b1;
    end
  end

endmodule
