module rtu_node_cache_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] pointer;
  logic [1:0] lane;
  logic [1:0] granted_lane;
  logic found;

  // first candidate at or after the pointer
  always_comb begin
    grant = '0;
    granted_lane = pointer;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      lane = pointer + 2'(offset);
      if (open && !found && request[lane]) begin
        grant[lane] = 1'b1;
        granted_lane = lane;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= granted_lane + 2'd1;
    end
  end

endmodule
