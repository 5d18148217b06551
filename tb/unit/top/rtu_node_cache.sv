module rtu_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane0_req_valid,
  input  logic [25:0]  lane0_req_index,
  input  logic         lane0_req_woken,
  input  logic [3:0]   lane0_req_mshr,
  output logic [1:0]   lane0_rsp_kind,
  output logic [511:0] lane0_rsp_data,
  output logic [3:0]   lane0_rsp_mshr,
  input  logic         lane1_req_valid,
  input  logic [25:0]  lane1_req_index,
  input  logic         lane1_req_woken,
  input  logic [3:0]   lane1_req_mshr,
  output logic [1:0]   lane1_rsp_kind,
  output logic [511:0] lane1_rsp_data,
  output logic [3:0]   lane1_rsp_mshr,
  input  logic         lane2_req_valid,
  input  logic [25:0]  lane2_req_index,
  input  logic         lane2_req_woken,
  input  logic [3:0]   lane2_req_mshr,
  output logic [1:0]   lane2_rsp_kind,
  output logic [511:0] lane2_rsp_data,
  output logic [3:0]   lane2_rsp_mshr,
  input  logic         lane3_req_valid,
  input  logic [25:0]  lane3_req_index,
  input  logic         lane3_req_woken,
  input  logic [3:0]   lane3_req_mshr,
  output logic [1:0]   lane3_rsp_kind,
  output logic [511:0] lane3_rsp_data,
  output logic [3:0]   lane3_rsp_mshr,
  output logic         wake_valid,
  output logic [3:0]   wake_mshr,
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [31:0]  l1_req_addr,
  input  logic         l1_fill_valid,
  input  logic [255:0] l1_fill_data,
  input  logic         invalidate,
  output logic         busy,
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_write,
  input  logic [6:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  import rtu_unit_top_pkg::*;

  // no node traffic; the bench decides when the cache reports busy
  assign lane0_rsp_kind = '0;
  assign lane0_rsp_data = '0;
  assign lane0_rsp_mshr = '0;
  assign lane1_rsp_kind = '0;
  assign lane1_rsp_data = '0;
  assign lane1_rsp_mshr = '0;
  assign lane2_rsp_kind = '0;
  assign lane2_rsp_data = '0;
  assign lane2_rsp_mshr = '0;
  assign lane3_rsp_kind = '0;
  assign lane3_rsp_data = '0;
  assign lane3_rsp_mshr = '0;
  assign wake_valid = 1'b0;
  assign wake_mshr = '0;
  assign l1_req_valid = 1'b0;
  assign l1_req_addr = '0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    busy <= rst_n && cache_busy;
    if (rst_n && invalidate) begin
      invalidate_pulses++;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0] wrapper_mode;
    logic [2:0] wrapper_ce;
    logic [2:0] wrapper_we;
    logic [4:0] tag_addr;
    logic [5:0] data_addr [2];
    logic [45:0] tag_wdata;
    logic [255:0] data_wdata [2];
    logic [45:0] tag_rdata;
    logic [255:0] data_rdata [2];

    rtu_bist_collar #(.DEPTH(32), .WIDTH(46)) u_tag_collar (
      .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
      .bist_clear, .captured(tag_rdata), .wrapper_mode(wrapper_mode[0]), .wrapper_ce(wrapper_ce[0]),
      .wrapper_we(wrapper_we[0]), .wrapper_ren(), .wrapper_wen(), .wrapper_addr(tag_addr),
      .wrapper_wdata(tag_wdata), .fail(bist_fail[3*bank])
    );

    rtu_mem_sp_32x46 u_tag_mem (
      .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(tag_rdata),
      .bist_mode(wrapper_mode[0]), .bist_ce(wrapper_ce[0]), .bist_we(wrapper_we[0]),
      .bist_addr(tag_addr), .bist_wdata(tag_wdata)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      rtu_bist_collar #(.DEPTH(64), .WIDTH(256)) u_data_collar (
        .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
        .bist_clear, .captured(data_rdata[half]), .wrapper_mode(wrapper_mode[1+half]),
        .wrapper_ce(wrapper_ce[1+half]), .wrapper_we(wrapper_we[1+half]), .wrapper_ren(),
        .wrapper_wen(), .wrapper_addr(data_addr[half]), .wrapper_wdata(data_wdata[half]),
        .fail(bist_fail[3*bank+1+half])
      );

      rtu_mem_sp_64x256 u_data_mem (
        .clk, .rst_n, .test_mode, .ce(1'b0), .we(1'b0), .addr('0), .wdata('0),
        .rdata(data_rdata[half]), .bist_mode(wrapper_mode[1+half]), .bist_ce(wrapper_ce[1+half]),
        .bist_we(wrapper_we[1+half]), .bist_addr(data_addr[half]), .bist_wdata(data_wdata[half])
      );
    end
  end

endmodule
