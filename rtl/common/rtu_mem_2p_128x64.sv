module rtu_mem_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic test_select;
  logic macro_ren;
  logic macro_wen;
  logic [6:0] macro_raddr;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  // the collar owns the macro in bist and in scan test, where its enables are held low
  assign test_select = bist_mode | test_mode;

  assign macro_ren = test_select ? bist_ren & ~test_mode : ren;
  assign macro_raddr = test_select ? bist_addr : raddr;
  assign macro_wen = test_select ? bist_wen & ~test_mode : wen;
  assign macro_waddr = test_select ? bist_addr : waddr;
  assign macro_wdata = test_select ? bist_wdata : wdata;
  assign macro_wmask = test_select ? '1 : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

endmodule
