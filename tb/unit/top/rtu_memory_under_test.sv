module rtu_memory_under_test #(
  parameter int KIND = 0,
  parameter int DEPTH = 64,
  parameter int WIDTH = 256,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             bist_cmd_valid,
  input  logic             bist_cmd_write,
  input  logic [6:0]       bist_cmd_addr,
  input  logic             bist_cmd_data,
  input  logic             bist_clear,
  input  logic             ce,
  input  logic             we,
  input  logic [6:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] wmask,
  output logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic wrapper_mode;
  logic wrapper_ce;
  logic wrapper_we;
  logic wrapper_ren;
  logic wrapper_wen;
  logic [ADDRESS_WIDTH-1:0] wrapper_addr;
  logic [WIDTH-1:0] wrapper_wdata;

  rtu_bist_collar #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_collar (
    .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
    .bist_clear, .captured(rdata), .wrapper_mode, .wrapper_ce, .wrapper_we, .wrapper_ren,
    .wrapper_wen, .wrapper_addr, .wrapper_wdata, .fail
  );

  if (KIND == 0) begin : g_sp256
    rtu_mem_sp_64x256 u_wrapper (
      .clk, .rst_n, .test_mode(1'b0), .ce, .we, .addr(addr[5:0]), .wdata, .rdata,
      .bist_mode(wrapper_mode), .bist_ce(wrapper_ce), .bist_we(wrapper_we),
      .bist_addr(wrapper_addr), .bist_wdata(wrapper_wdata)
    );
  end else if (KIND == 1) begin : g_sp46
    rtu_mem_sp_32x46 u_wrapper (
      .clk, .rst_n, .test_mode(1'b0), .ce, .we, .addr(addr[4:0]), .wdata, .rdata,
      .bist_mode(wrapper_mode), .bist_ce(wrapper_ce), .bist_we(wrapper_we),
      .bist_addr(wrapper_addr), .bist_wdata(wrapper_wdata)
    );
  end else if (KIND == 2) begin : g_2p64
    rtu_mem_2p_64x64 u_wrapper (
      .clk, .rst_n, .test_mode(1'b0), .ren(ce & ~we), .raddr(addr[5:0]), .wen(ce & we),
      .waddr(addr[5:0]), .wdata, .wmask, .rdata, .bist_mode(wrapper_mode),
      .bist_ren(wrapper_ren), .bist_wen(wrapper_wen), .bist_addr(wrapper_addr),
      .bist_wdata(wrapper_wdata)
    );
  end else begin : g_2p128
    rtu_mem_2p_128x64 u_wrapper (
      .clk, .rst_n, .test_mode(1'b0), .ren(ce & ~we), .raddr(addr), .wen(ce & we),
      .waddr(addr), .wdata, .wmask, .rdata, .bist_mode(wrapper_mode),
      .bist_ren(wrapper_ren), .bist_wen(wrapper_wen), .bist_addr(wrapper_addr),
      .bist_wdata(wrapper_wdata)
    );
  end

endmodule
