module rtu_reset_pipeline (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       node_cache_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       north_rst_n,
  output logic       channel_rst_n,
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
  // the copies are kept, because synthesis would merge the equal registers into one flop
  // that drives the whole die
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_pin_rst_n) begin
        lane_rst_n[lane] <= 1'b0;
      end else begin
        lane_rst_n[lane] <= 1'b1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      node_cache_rst_n <= 1'b0;
    end else begin
      node_cache_rst_n <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      west_rst_n <= 1'b0;
    end else begin
      west_rst_n <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      east_rst_n <= 1'b0;
    end else begin
      east_rst_n <= 1'b1;
    end
  end

  // the copy for the registers by the L1 ports, at the north edge, far from the southeast region
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      north_rst_n <= 1'b0;
    end else begin
      north_rst_n <= 1'b1;
    end
  end

  // the copy for the status registers along the central channel, beside the partitions' pins
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_pin_rst_n) begin
      channel_rst_n <= 1'b0;
    end else begin
      channel_rst_n <= 1'b1;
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
