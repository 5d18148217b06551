module rtu_node_cache_tag_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] read_word,
  output logic [45:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic [45:0] bist_wdata
);

  logic test_select;
  logic macro_ce;
  logic macro_we;
  logic [4:0] macro_addr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_rdata;

  // the collar owns the macro in bist and in scan test, where its enable is held low
  assign test_select = bist_mode | test_mode;

  assign macro_ce = test_select ? bist_ce & ~test_mode : ce;
  assign macro_we = test_select ? bist_we : we;
  assign macro_addr = test_select ? bist_addr : addr;
  assign macro_wdata = test_select ? bist_wdata : wdata;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // The tags are compared in the cycle of the read, ahead of the capture register, so the
  // word also leaves the wrapper as read. The collar still checks the captured word.
  assign read_word = macro_rdata;

  // capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

endmodule
