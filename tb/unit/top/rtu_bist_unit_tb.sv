module rtu_bist_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [3:0] result;
  logic bist_mode;
  logic bist_cmd_valid;
  logic bist_cmd_write;
  logic [6:0] bist_cmd_addr;
  logic bist_cmd_data;
  logic bist_clear;
  logic [3:0] collar_fail;
  logic [3:0] partition_fail;
  logic [3:0] returned_fail;
  logic [3:0] expected;
  int cycles;
  int errors = 0;
  string fault;

  always #1 clk = ~clk;

  rtu_bist_controller #(.DEPTH(128), .MACROS(4)) u_controller (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .done           (done),
    .result         (result),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .bist_fail      (returned_fail)
  );

  // the partition's output flop and the top's input flop
  always_ff @(posedge clk) begin
    partition_fail <= collar_fail;
    returned_fail <= partition_fail;
  end

  // functional port drive
  logic functional_ce = 1'b0;
  logic functional_we = 1'b0;
  logic [6:0] functional_addr = '0;
  logic [255:0] functional_wdata = '0;
  logic [63:0] functional_wmask = '0;
  logic [255:0] rdata_sp256;
  logic [45:0] rdata_sp46;
  logic [63:0] rdata_2p64;
  logic [63:0] rdata_2p128;

  rtu_memory_under_test #(.KIND(0), .DEPTH(64), .WIDTH(256)) u_mem_a (
    .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
    .bist_clear, .ce(functional_ce), .we(functional_we), .addr(functional_addr),
    .wdata(functional_wdata), .wmask({4{functional_wmask}}), .rdata(rdata_sp256), .fail(collar_fail[0])
  );

  rtu_memory_under_test #(.KIND(1), .DEPTH(32), .WIDTH(46)) u_mem_b (
    .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
    .bist_clear, .ce(functional_ce), .we(functional_we), .addr(functional_addr),
    .wdata(functional_wdata[45:0]), .wmask(functional_wmask[45:0]), .rdata(rdata_sp46), .fail(collar_fail[1])
  );

  rtu_memory_under_test #(.KIND(2), .DEPTH(64), .WIDTH(64)) u_mem_c (
    .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
    .bist_clear, .ce(functional_ce), .we(functional_we), .addr(functional_addr),
    .wdata(functional_wdata[63:0]), .wmask(functional_wmask), .rdata(rdata_2p64), .fail(collar_fail[2])
  );

  rtu_memory_under_test #(.KIND(3), .DEPTH(128), .WIDTH(64)) u_mem_d (
    .clk, .rst_n, .bist_mode, .bist_cmd_valid, .bist_cmd_write, .bist_cmd_addr, .bist_cmd_data,
    .bist_clear, .ce(functional_ce), .we(functional_we), .addr(functional_addr),
    .wdata(functional_wdata[63:0]), .wmask(functional_wmask), .rdata(rdata_2p128), .fail(collar_fail[3])
  );

  task automatic run_bist(input logic [3:0] want);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    $display("bist done after %0d cycles, result %b, expected %b", cycles, result, want);
    if (!done || result !== want) begin
      errors++;
    end
  endtask

  task automatic functional_write(input int address, input logic [255:0] data, input logic [63:0] mask);
    @(negedge clk);
    functional_ce = 1'b1;
    functional_we = 1'b1;
    functional_addr = 7'(address);
    functional_wdata = data;
    functional_wmask = mask;
    @(negedge clk);
    functional_ce = 1'b0;
    functional_we = 1'b0;
  endtask

  task automatic functional_read(input int address);
    @(negedge clk);
    functional_ce = 1'b1;
    functional_we = 1'b0;
    functional_addr = 7'(address);
    @(negedge clk);
    functional_ce = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    expected = '0;
    if ($value$plusargs("mem_fault=%s", fault)) begin
      expected[0] = fault == "u_mem_a";
      expected[1] = fault == "u_mem_b";
      expected[2] = fault == "u_mem_c";
      expected[3] = fault == "u_mem_d";
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_bist(expected);
    run_bist(expected);

    // the collars give the macros back two edges after the controller
    repeat (2) @(negedge clk);

    // functional access after the test, masked write keeps the other bits
    functional_write(5, {4{64'h0123_4567_89ab_cdef}}, '1);
    functional_write(5, {4{64'hffff_0000_ffff_0000}}, 64'h0000_0000_ffff_ffff);
    functional_read(5);
    if (rdata_2p64 !== 64'h0123_4567_ffff_0000 || rdata_2p128 !== 64'h0123_4567_ffff_0000) begin
      $display("masked write read back %h %h", rdata_2p64, rdata_2p128);
      errors++;
    end
    if (rdata_sp256 !== {4{64'hffff_0000_ffff_0000}}) begin
      $display("single port read back %h", rdata_sp256);
      errors++;
    end

    // the output holds its last read over a write and idle cycles
    functional_write(5, '0, '1);
    repeat (3) @(negedge clk);
    if (rdata_sp256 !== {4{64'hffff_0000_ffff_0000}} || rdata_2p64 !== 64'h0123_4567_ffff_0000) begin
      $display("output did not hold");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
