module rtu_bist_collar #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 256,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_mode,
  input  logic                     bist_cmd_valid,
  input  logic                     bist_cmd_write,
  input  logic [6:0]               bist_cmd_addr,
  input  logic                     bist_cmd_data,
  input  logic                     bist_clear,
  input  logic [WIDTH-1:0]         captured,
  output logic                     wrapper_mode,
  output logic                     wrapper_ce,
  output logic                     wrapper_we,
  output logic                     wrapper_ren,
  output logic                     wrapper_wen,
  output logic [ADDRESS_WIDTH-1:0] wrapper_addr,
  output logic [WIDTH-1:0]         wrapper_wdata,
  output logic                     fail
);

  logic in_range;
  logic background;
  logic clear;
  logic read_issued;
  logic read_latched;
  logic read_captured;
  logic expected_issued;
  logic expected_latched;
  logic expected_captured;
  logic mismatch;

  // a shallower macro skips the upper part of every sweep
  assign in_range = {1'b0, bist_cmd_addr} < 8'(DEPTH);

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrapper_mode <= 1'b0;
      wrapper_ce <= 1'b0;
      wrapper_we <= 1'b0;
      wrapper_ren <= 1'b0;
      wrapper_wen <= 1'b0;
      wrapper_addr <= '0;
      background <= 1'b0;
      clear <= 1'b0;
    end else begin
      wrapper_mode <= bist_mode;
      wrapper_ce <= bist_cmd_valid & in_range;
      wrapper_we <= bist_cmd_write;
      wrapper_ren <= bist_cmd_valid & in_range & ~bist_cmd_write;
      wrapper_wen <= bist_cmd_valid & in_range & bist_cmd_write;
      wrapper_addr <= bist_cmd_addr[ADDRESS_WIDTH-1:0];
      background <= bist_cmd_data;
      clear <= bist_clear;
    end
  end

  assign wrapper_wdata = {WIDTH{background}};
  assign read_issued = wrapper_ren;
  assign expected_issued = background;

  // follow a read to the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
      read_captured <= 1'b0;
      expected_latched <= 1'b0;
      expected_captured <= 1'b0;
    end else begin
      read_latched <= read_issued;
      read_captured <= read_latched;
      expected_latched <= expected_issued;
      expected_captured <= expected_latched;
    end
  end

  // compare and hold
  assign mismatch = captured != {WIDTH{expected_captured}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (read_captured && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
