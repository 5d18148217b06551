module rtu_node_cache_lane_output #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lost,

  // response registers of the banks
  input  logic [3:0]           bank_valid,
  input  logic [3:0][1:0]      bank_lane,
  input  logic [3:0][1:0]      bank_kind,
  input  logic [3:0][1:0]      bank_entry,
  input  logic [3:0][511:0]    bank_data,

  // lane response port
  output logic [1:0]           rsp_kind,
  output logic [511:0]         rsp_data,
  output logic [3:0]           rsp_mshr
);

  localparam logic [1:0] KindRetry = 2'd3;
  localparam logic [1:0] KindHit = 2'd1;

  logic [5:2] lost_stage;
  logic [3:0] select;
  logic [1:0] kind;
  logic [3:0] mshr;
  logic [511:0] data;

  // a request that no bank took is answered from here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_stage <= '0;
    end else begin
      lost_stage <= {lost_stage[4:2], lost};
    end
  end

  // 4:1 select
  always_comb begin
    kind = '0;
    mshr = '0;
    data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      select[bank] = bank_valid[bank] && bank_lane[bank] == LANE;
      if (select[bank]) begin
        kind = kind | bank_kind[bank];
        mshr = mshr | {2'(bank), bank_entry[bank]};
      end
      if (select[bank] && bank_kind[bank] == KindHit) begin
        data = data | bank_data[bank];
      end
    end
    if (lost_stage[5]) begin
      kind = KindRetry;
    end
  end

  // cache output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_kind <= '0;
      rsp_mshr <= '0;
      rsp_data <= '0;
    end else begin
      rsp_kind <= kind;
      rsp_mshr <= mshr;
      rsp_data <= data;
    end
  end

endmodule
