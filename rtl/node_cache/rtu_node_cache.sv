module rtu_node_cache (
  input  logic         clk,
  input  logic         rst_n,

  // lane 0
  input  logic         lane0_req_valid,
  input  logic [25:0]  lane0_req_index,
  input  logic         lane0_req_woken,
  input  logic [3:0]   lane0_req_mshr,
  output logic [1:0]   lane0_rsp_kind,
  output logic [511:0] lane0_rsp_data,
  output logic [3:0]   lane0_rsp_mshr,

  // lane 1
  input  logic         lane1_req_valid,
  input  logic [25:0]  lane1_req_index,
  input  logic         lane1_req_woken,
  input  logic [3:0]   lane1_req_mshr,
  output logic [1:0]   lane1_rsp_kind,
  output logic [511:0] lane1_rsp_data,
  output logic [3:0]   lane1_rsp_mshr,

  // lane 2
  input  logic         lane2_req_valid,
  input  logic [25:0]  lane2_req_index,
  input  logic         lane2_req_woken,
  input  logic [3:0]   lane2_req_mshr,
  output logic [1:0]   lane2_rsp_kind,
  output logic [511:0] lane2_rsp_data,
  output logic [3:0]   lane2_rsp_mshr,

  // lane 3
  input  logic         lane3_req_valid,
  input  logic [25:0]  lane3_req_index,
  input  logic         lane3_req_woken,
  input  logic [3:0]   lane3_req_mshr,
  output logic [1:0]   lane3_rsp_kind,
  output logic [511:0] lane3_rsp_data,
  output logic [3:0]   lane3_rsp_mshr,

  // wake, fanned out to every lane by the top
  output logic         wake_valid,
  output logic [3:0]   wake_mshr,

  // l1 ports
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [31:0]  l1_req_addr,
  input  logic         l1_fill_valid,
  input  logic [255:0] l1_fill_data,

  // control
  input  logic         invalidate,
  output logic         busy,

  // bist
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_write,
  input  logic [6:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // reset, registered at the partition's input
  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // cache input registers
  logic [3:0] request_valid;
  logic [3:0][25:0] request_index;
  logic [3:0] request_woken;
  logic [3:0][3:0] request_mshr;
  logic hold;
  logic clear;

  // banks
  logic [3:0][3:0] grant;
  logic [3:0] granted;
  logic [3:0] fill_read;
  logic [3:0] allocate;
  logic [3:0][1:0] allocate_entry;
  logic [3:0][3:0][23:0] line;
  logic [3:0] held;
  logic [3:0] bank_valid;
  logic [3:0][1:0] bank_lane;
  logic [3:0][1:0] bank_kind;
  logic [3:0][1:0] bank_entry;
  logic [3:0][511:0] bank_data;
  logic [3:0] bank_wake_valid;
  logic [3:0][1:0] bank_wake_entry;
  logic [3:0][2:0] bank_bist_fail;

  // fill path
  logic fill_complete;
  logic [255:0] fill_low;
  logic [255:0] fill_high;
  logic [3:0] fill_mshr;
  logic fill_pending;

  // wake
  logic wake_any;
  logic [3:0] wake_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
      request_index <= '0;
      request_woken <= '0;
      request_mshr <= '0;
    end else begin
      request_valid <= {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
      request_index <= {lane3_req_index, lane2_req_index, lane1_req_index, lane0_req_index};
      request_woken <= {lane3_req_woken, lane2_req_woken, lane1_req_woken, lane0_req_woken};
      request_mshr <= {lane3_req_mshr, lane2_req_mshr, lane1_req_mshr, lane0_req_mshr};
    end
  end

  // bist hold and valid-bit clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
      clear <= 1'b0;
    end else begin
      hold <= bist_mode;
      clear <= invalidate | bist_mode;
    end
  end

  // fill path
  rtu_node_cache_fill u_fill (
    .clk           (clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .l1_fill_valid (l1_fill_valid),
    .l1_fill_data  (l1_fill_data),
    .complete      (fill_complete),
    .low           (fill_low),
    .high          (fill_high)
  );

  rtu_node_cache_l1_request u_l1_request (
    .clk          (clk),
    .rst_n            (reset_n),
    .clear          (hold),
    .allocate       (allocate),
    .allocate_entry (allocate_entry),
    .line           (line),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .complete       (fill_complete),
    .head           (fill_mshr),
    .pending        (fill_pending)
  );

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_read[bank] = fill_complete && fill_mshr[3:2] == 2'(bank);
    end
  end

  // banks
  rtu_node_cache_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk            (clk),
    .rst_n            (reset_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .clear          (clear),
    .lane_valid     (request_valid),
    .lane_index     (request_index),
    .lane_woken     (request_woken),
    .lane_mshr      (request_mshr),
    .grant          (grant[0]),
    .fill_read      (fill_read[0]),
    .fill_entry     (fill_mshr[1:0]),
    .fill_low       (fill_low),
    .fill_high      (fill_high),
    .allocate       (allocate[0]),
    .allocate_entry (allocate_entry[0]),
    .line           (line[0]),
    .held           (held[0]),
    .rsp_valid      (bank_valid[0]),
    .rsp_lane       (bank_lane[0]),
    .rsp_kind       (bank_kind[0]),
    .rsp_entry      (bank_entry[0]),
    .rsp_data       (bank_data[0]),
    .wake_valid     (bank_wake_valid[0]),
    .wake_entry     (bank_wake_entry[0]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[0])
  );

  rtu_node_cache_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk            (clk),
    .rst_n            (reset_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .clear          (clear),
    .lane_valid     (request_valid),
    .lane_index     (request_index),
    .lane_woken     (request_woken),
    .lane_mshr      (request_mshr),
    .grant          (grant[1]),
    .fill_read      (fill_read[1]),
    .fill_entry     (fill_mshr[1:0]),
    .fill_low       (fill_low),
    .fill_high      (fill_high),
    .allocate       (allocate[1]),
    .allocate_entry (allocate_entry[1]),
    .line           (line[1]),
    .held           (held[1]),
    .rsp_valid      (bank_valid[1]),
    .rsp_lane       (bank_lane[1]),
    .rsp_kind       (bank_kind[1]),
    .rsp_entry      (bank_entry[1]),
    .rsp_data       (bank_data[1]),
    .wake_valid     (bank_wake_valid[1]),
    .wake_entry     (bank_wake_entry[1]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[1])
  );

  rtu_node_cache_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk            (clk),
    .rst_n            (reset_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .clear          (clear),
    .lane_valid     (request_valid),
    .lane_index     (request_index),
    .lane_woken     (request_woken),
    .lane_mshr      (request_mshr),
    .grant          (grant[2]),
    .fill_read      (fill_read[2]),
    .fill_entry     (fill_mshr[1:0]),
    .fill_low       (fill_low),
    .fill_high      (fill_high),
    .allocate       (allocate[2]),
    .allocate_entry (allocate_entry[2]),
    .line           (line[2]),
    .held           (held[2]),
    .rsp_valid      (bank_valid[2]),
    .rsp_lane       (bank_lane[2]),
    .rsp_kind       (bank_kind[2]),
    .rsp_entry      (bank_entry[2]),
    .rsp_data       (bank_data[2]),
    .wake_valid     (bank_wake_valid[2]),
    .wake_entry     (bank_wake_entry[2]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[2])
  );

  rtu_node_cache_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk            (clk),
    .rst_n            (reset_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .clear          (clear),
    .lane_valid     (request_valid),
    .lane_index     (request_index),
    .lane_woken     (request_woken),
    .lane_mshr      (request_mshr),
    .grant          (grant[3]),
    .fill_read      (fill_read[3]),
    .fill_entry     (fill_mshr[1:0]),
    .fill_low       (fill_low),
    .fill_high      (fill_high),
    .allocate       (allocate[3]),
    .allocate_entry (allocate_entry[3]),
    .line           (line[3]),
    .held           (held[3]),
    .rsp_valid      (bank_valid[3]),
    .rsp_lane       (bank_lane[3]),
    .rsp_kind       (bank_kind[3]),
    .rsp_entry      (bank_entry[3]),
    .rsp_data       (bank_data[3]),
    .wake_valid     (bank_wake_valid[3]),
    .wake_entry     (bank_wake_entry[3]),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[3])
  );

  // bist fail register
  // the flags change only at the end of a run, and a register here takes the wire from the east macros'
  // collars to the south edge off the paths to the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bank_bist_fail;
    end
  end

  // a request that no bank granted gets a retry from its lane's output
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      granted[lane] = grant[0][lane] | grant[1][lane] | grant[2][lane] | grant[3][lane];
    end
  end

  // per-lane 4:1 select into the cache output registers
  rtu_node_cache_lane_output #(
    .LANE (2'd0)
  ) u_output0 (
    .clk        (clk),
    .rst_n        (reset_n),
    .lost       (request_valid[0] & ~granted[0]),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_kind  (bank_kind),
    .bank_entry (bank_entry),
    .bank_data  (bank_data),
    .rsp_kind   (lane0_rsp_kind),
    .rsp_data   (lane0_rsp_data),
    .rsp_mshr   (lane0_rsp_mshr)
  );

  rtu_node_cache_lane_output #(
    .LANE (2'd1)
  ) u_output1 (
    .clk        (clk),
    .rst_n        (reset_n),
    .lost       (request_valid[1] & ~granted[1]),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_kind  (bank_kind),
    .bank_entry (bank_entry),
    .bank_data  (bank_data),
    .rsp_kind   (lane1_rsp_kind),
    .rsp_data   (lane1_rsp_data),
    .rsp_mshr   (lane1_rsp_mshr)
  );

  rtu_node_cache_lane_output #(
    .LANE (2'd2)
  ) u_output2 (
    .clk        (clk),
    .rst_n        (reset_n),
    .lost       (request_valid[2] & ~granted[2]),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_kind  (bank_kind),
    .bank_entry (bank_entry),
    .bank_data  (bank_data),
    .rsp_kind   (lane2_rsp_kind),
    .rsp_data   (lane2_rsp_data),
    .rsp_mshr   (lane2_rsp_mshr)
  );

  rtu_node_cache_lane_output #(
    .LANE (2'd3)
  ) u_output3 (
    .clk        (clk),
    .rst_n        (reset_n),
    .lost       (request_valid[3] & ~granted[3]),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_kind  (bank_kind),
    .bank_entry (bank_entry),
    .bank_data  (bank_data),
    .rsp_kind   (lane3_rsp_kind),
    .rsp_data   (lane3_rsp_data),
    .rsp_mshr   (lane3_rsp_mshr)
  );

  // wake output register
  // Fills are written one at a time, so at most one bank wakes in a cycle.
  always_comb begin
    wake_any = 1'b0;
    wake_number = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_wake_valid[bank]) begin
        wake_any = 1'b1;
        wake_number = wake_number | {2'(bank), bank_wake_entry[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_valid <= 1'b0;
      wake_mshr <= '0;
      busy <= 1'b0;
    end else begin
      wake_valid <= wake_any;
      wake_mshr <= wake_number;
      busy <= held != '0 || fill_pending;
    end
  end

  // chains are stitched by the scan insertion script on the placed design
  assign scan_out = '0;

endmodule
