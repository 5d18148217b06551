module rtu_node_cache_l1_request (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  // allocations of the banks, one compare edge earlier
  input  logic [3:0]        allocate,
  input  logic [3:0][1:0]   allocate_entry,
  input  logic [15:0][23:0] line,

  // l1 request port
  output logic              l1_req_valid,
  input  logic              l1_req_ready,
  output logic [31:0]       l1_req_addr,

  // fill order
  input  logic              complete,
  output logic [3:0]        head,
  output logic              pending
);

  // One queue in allocation order serves as the request queue and as the fill order. Entries
  // from the fill pointer to the request pointer are at the l1, and the rest wait to be sent.
  // An MSHR stays in it from allocation to fill, so 16 entries never overflow.
  logic [3:0] order [16];
  logic [4:0] tail;
  logic [4:0] request_pointer;
  logic [4:0] fill_pointer;
  logic [4:0] position [4];
  logic [2:0] pushes;
  logic send;
  logic [3:0] number;

  // lower bank first at one edge
  always_comb begin
    pushes = '0;
    for (int bank = 0; bank < 4; bank++) begin
      position[bank] = tail + 5'(pushes);
      pushes = pushes + 3'(allocate[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 16; entry++) begin
        order[entry] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (allocate[bank]) begin
          order[position[bank][3:0]] <= {2'(bank), allocate_entry[bank]};
        end
      end
    end
  end

  // the request register is held until the l1 takes it
  assign send = request_pointer != tail && (!l1_req_valid || l1_req_ready);
  assign number = order[request_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail <= '0;
      request_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      tail <= tail + 5'(pushes);
      if (send) begin
        request_pointer <= request_pointer + 5'd1;
      end
      if (complete) begin
        fill_pointer <= fill_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
      l1_req_addr <= '0;
    end else if (send) begin
      l1_req_valid <= 1'b1;
      l1_req_addr <= {line[number], number[3:2], 6'd0};
    end else if (l1_req_ready) begin
      l1_req_valid <= 1'b0;
    end
  end

  assign head = order[fill_pointer[3:0]];
  assign pending = fill_pointer != tail;

endmodule
