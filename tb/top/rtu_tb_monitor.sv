module rtu_tb_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,
  input  logic        ray_ready,
  input  logic        leaf_valid,
  input  logic        leaf_ready,
  input  logic [63:0] leaf_data,
  input  logic        l1_req_valid,
  input  logic        l1_req_ready,
  input  logic [31:0] l1_req_addr,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic        dist_valid,
  output int unsigned core_reset_epoch,
  output logic        reset_quiet
);

  // rst_n is registered at the pin and passes three more stages before the last
  // partition flop clears (Specification, Resets). A low first sampled at edge k
  // therefore clears every flop at edge k + 4, and the bench sees quiet outputs from
  // edge k + 5 until four edges after the first high sample.
  localparam int OUTPUT_QUIET_AFTER = 5;
  localparam int QUIET_AFTER_RELEASE = 4;

  // the AXI4-Lite slave learns of the core reset across the clock boundary, so its
  // readies are checked from edge k + 8
  localparam int AXI_QUIET_AFTER = 8;

  int unsigned misses = 0;
  int unsigned distances_seen = 0;
  int unsigned low_run = 0;
  int unsigned high_run = 1000;
  int unsigned last_low_run = 0;
  bit leaf_waiting = 0;
  logic [63:0] leaf_waiting_data;
  bit request_waiting = 0;
  logic [31:0] request_waiting_address;

  initial begin
    core_reset_epoch = 0;
    reset_quiet = 0;
  end

  function automatic void miss(input string text);
    misses++;
    if (misses <= 20)
      $display("miss: ports: %s at %0t", text, $time);
  endfunction

  always @(posedge clk) begin
    bit quiet;
    bit axi_quiet;
    bit settled;

    if (rst_n && dist_valid)
      distances_seen++;
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      last_low_run = low_run;
    end else begin
      high_run++;
      low_run = 0;
    end

    quiet = (low_run > OUTPUT_QUIET_AFTER)
         || (high_run > 0 && high_run <= QUIET_AFTER_RELEASE + 1 && last_low_run > OUTPUT_QUIET_AFTER);
    axi_quiet = (low_run > AXI_QUIET_AFTER)
             || (high_run > 0 && high_run <= QUIET_AFTER_RELEASE + 1 && last_low_run > AXI_QUIET_AFTER);
    settled = high_run > OUTPUT_QUIET_AFTER + QUIET_AFTER_RELEASE;

    // nothing leaves and nothing is taken while the core is in reset
    if (quiet) begin
      if (ray_ready)
        miss("ray_ready high while the core is in reset");
      if (leaf_valid)
        miss("leaf_valid high while the core is in reset");
      if (l1_req_valid)
        miss("l1_req_valid high while the core is in reset");
    end
    if (axi_quiet && axi_edge) begin
      if (s_axi_awvalid && s_axi_awready)
        miss("write address taken while the core is in reset");
      if (s_axi_wvalid && s_axi_wready)
        miss("write data taken while the core is in reset");
      if (s_axi_arvalid && s_axi_arready)
        miss("read address taken while the core is in reset");
    end
    if (low_run == AXI_QUIET_AFTER + 1)
      core_reset_epoch <= core_reset_epoch + 1;
    reset_quiet <= quiet && !rst_n;

    // a valid waits with its data unchanged until it is taken
    if (settled) begin
      if (leaf_waiting && !leaf_valid)
        miss("leaf_valid fell before the record was taken");
      if (leaf_waiting && leaf_valid && leaf_data !== leaf_waiting_data)
        miss("leaf_data changed while the record waited");
      if (request_waiting && !l1_req_valid)
        miss("l1_req_valid fell before the request was taken");
      if (request_waiting && l1_req_valid && l1_req_addr !== request_waiting_address)
        miss("l1_req_addr changed while the request waited");
    end
    leaf_waiting = leaf_valid && !leaf_ready;
    leaf_waiting_data = leaf_data;
    request_waiting = l1_req_valid && !l1_req_ready;
    request_waiting_address = l1_req_addr;
  end

endmodule
