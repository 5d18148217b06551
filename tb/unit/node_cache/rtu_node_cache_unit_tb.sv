`timescale 1ns / 1ps

module rtu_node_cache_unit_tb;

  localparam int RAYS = 16;
  localparam int POOL = 48;

  localparam logic [1:0] KindNone = 2'd0;
  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindMiss = 2'd2;
  localparam logic [1:0] KindRetry = 2'd3;

  typedef enum logic [1:0] { RayIdle, RayReady, RayFetching, RayParked } ray_status_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0] req_valid;
  logic [3:0][25:0] req_index;
  logic [3:0] req_woken;
  logic [3:0][3:0] req_mshr;
  logic [3:0][1:0] rsp_kind;
  logic [3:0][511:0] rsp_data;
  logic [3:0][3:0] rsp_mshr;
  logic wake_valid;
  logic [3:0] wake_mshr;
  logic l1_req_valid;
  logic l1_req_ready;
  logic [31:0] l1_req_addr;
  logic l1_fill_valid;
  logic [255:0] l1_fill_data;
  logic invalidate;
  logic busy;
  logic bist_mode;
  logic bist_cmd_valid;
  logic bist_cmd_write;
  logic [6:0] bist_cmd_addr;
  logic bist_cmd_data;
  logic bist_clear;
  logic [11:0] bist_fail;
  logic [13:0] scan_out;

  rtu_node_cache dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane0_req_valid (req_valid[0]),
    .lane0_req_index (req_index[0]),
    .lane0_req_woken (req_woken[0]),
    .lane0_req_mshr  (req_mshr[0]),
    .lane0_rsp_kind  (rsp_kind[0]),
    .lane0_rsp_data  (rsp_data[0]),
    .lane0_rsp_mshr  (rsp_mshr[0]),
    .lane1_req_valid (req_valid[1]),
    .lane1_req_index (req_index[1]),
    .lane1_req_woken (req_woken[1]),
    .lane1_req_mshr  (req_mshr[1]),
    .lane1_rsp_kind  (rsp_kind[1]),
    .lane1_rsp_data  (rsp_data[1]),
    .lane1_rsp_mshr  (rsp_mshr[1]),
    .lane2_req_valid (req_valid[2]),
    .lane2_req_index (req_index[2]),
    .lane2_req_woken (req_woken[2]),
    .lane2_req_mshr  (req_mshr[2]),
    .lane2_rsp_kind  (rsp_kind[2]),
    .lane2_rsp_data  (rsp_data[2]),
    .lane2_rsp_mshr  (rsp_mshr[2]),
    .lane3_req_valid (req_valid[3]),
    .lane3_req_index (req_index[3]),
    .lane3_req_woken (req_woken[3]),
    .lane3_req_mshr  (req_mshr[3]),
    .lane3_rsp_kind  (rsp_kind[3]),
    .lane3_rsp_data  (rsp_data[3]),
    .lane3_rsp_mshr  (rsp_mshr[3]),
    .wake_valid      (wake_valid),
    .wake_mshr       (wake_mshr),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_addr     (l1_req_addr),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_data    (l1_fill_data),
    .invalidate      (invalidate),
    .busy            (busy),
    .bist_mode       (bist_mode),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (14'd0),
    .scan_out        (scan_out)
  );

  always #1 clk = ~clk;

  // settings of the run
  string test_name;
  int unsigned seed = 1;
  int unsigned launch_pct = 60;
  int unsigned pick_pct = 30;
  int unsigned ready_pct = 70;
  int unsigned latency_min = 3;
  int unsigned latency_max = 30;
  int unsigned gap_pct = 20;
  bit traffic = 1'b0;
  bit woken_first = 1'b1;
  bit lanes_used [4];
  int unsigned epoch = 0;

  // results
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  int unsigned hits = 0;
  int unsigned hits_woken = 0;
  int unsigned notices = 0;
  int unsigned retries = 0;
  int unsigned wakes = 0;
  int unsigned ready_on_notice = 0;
  int unsigned requests_l1 = 0;
  int unsigned latency_worst = 0;
  int unsigned latency_best = 1000;

  // lanes
  ray_status_t ray_status [4][RAYS];
  logic [25:0] ray_index [4][RAYS];
  bit ray_woken [4][RAYS];
  logic [3:0] ray_mshr [4][RAYS];
  int unsigned ray_retries [4][RAYS];
  int launched_ray [4][8];
  longint unsigned launched_cycle [4][8];
  logic [25:0] pool [POOL];

  // l1
  logic [25:0] owed_index [$];
  longint unsigned owed_due [$];
  bit beat_high = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [511:0] line_data(input logic [25:0] index, input int unsigned image);
    logic [511:0] data;
    logic [31:0] word;
    for (int k = 0; k < 16; k++) begin
      word = 32'(index) * 32'h9e3779b1 ^ 32'(k) * 32'h7f4a7c15 ^ 32'(image) * 32'h94d049bb;
      data[32*k +: 32] = {word[12:0], word[31:13]} ^ 32'(index);
    end
    return data;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return $urandom % limit;
  endfunction

  // lines of the run: most share banks and sets, so that requests meet
  task automatic fill_pool(input string kind);
    for (int k = 0; k < POOL; k++) begin
      if (kind == "hot_set") begin
        pool[k] = 26'h40_0001 + 26'(k % 3) * 26'd128;
      end else if (kind == "one_bank") begin
        pool[k] = 26'(below(16) * 4 * 32 * 2 + below(4) * 4) | 26'd2;
      end else begin
        pool[k] = 26'(below(24) * 128 + below(16));
      end
    end
  endtask

  task automatic clear_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      for (int r = 0; r < RAYS; r++) begin
        ray_status[lane][r] = RayIdle;
        ray_woken[lane][r] = 1'b0;
        ray_retries[lane][r] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        launched_ray[lane][k] = -1;
      end
    end
  endtask

  // responses, as the lane input flop captures them at the next edge
  task automatic take_responses();
    int slot;
    int r;
    int unsigned latency;
    for (int lane = 0; lane < 4; lane++) begin
      slot = int'((cycle - 6) % 8);
      r = launched_ray[lane][slot];
      launched_ray[lane][slot] = -1;
      if (rsp_kind[lane] == KindNone) begin
        if (r >= 0) begin
          fail($sformatf("lane %0d: no response seven cycles after launch", lane));
          ray_status[lane][r] = RayReady;
        end
        continue;
      end
      if (r < 0) begin
        fail($sformatf("lane %0d: response with no request launched seven cycles earlier", lane));
        continue;
      end
      if (rsp_kind[lane] != KindRetry) begin
        ray_retries[lane][r] = 0;
      end
      latency = int'(cycle + 1 - launched_cycle[lane][slot]);
      case (rsp_kind[lane])
        KindHit: begin
          hits++;
          if (ray_woken[lane][r]) begin
            hits_woken++;
          end
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency < latency_best) begin
            latency_best = latency;
          end
          if (rsp_data[lane] != line_data(ray_index[lane][r], epoch)) begin
            fail($sformatf("lane %0d: hit on %h returned another line", lane, ray_index[lane][r]));
          end
          ray_status[lane][r] = RayIdle;
          ray_woken[lane][r] = 1'b0;
        end
        KindMiss: begin
          notices++;
          if (ray_woken[lane][r]) begin
            fail($sformatf("lane %0d: miss notice for a woken read", lane));
          end
          if (rsp_mshr[lane][3:2] != ray_index[lane][r][1:0]) begin
            fail($sformatf("lane %0d: MSHR %0d is not in the line's bank", lane, rsp_mshr[lane]));
          end
          ray_status[lane][r] = RayParked;
          ray_mshr[lane][r] = rsp_mshr[lane];
          if (wake_valid && wake_mshr == rsp_mshr[lane]) begin
            ready_on_notice++;
          end
        end
        default: begin
          retries++;
          ray_status[lane][r] = RayReady;
          ray_retries[lane][r]++;
          if (ray_woken[lane][r] && ray_retries[lane][r] == 40) begin
            fail($sformatf("lane %0d: woken read of %h retried 40 times in a row", lane, ray_index[lane][r]));
          end
        end
      endcase
    end
  endtask

  // a notice and the wake of its MSHR in one cycle make the ray ready
  task automatic take_wake();
    if (!wake_valid) begin
      return;
    end
    wakes++;
    for (int lane = 0; lane < 4; lane++) begin
      for (int r = 0; r < RAYS; r++) begin
        if (ray_status[lane][r] == RayParked && ray_mshr[lane][r] == wake_mshr) begin
          ray_status[lane][r] = RayReady;
          ray_woken[lane][r] = 1'b1;
        end
      end
    end
  endtask

  // woken rays go first, as in the lane's scheduler
  task automatic launch();
    int chosen;
    int slot;
    slot = int'(cycle % 8);
    req_valid = '0;
    req_index = '0;
    req_woken = '0;
    req_mshr = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!traffic || !lanes_used[lane]) begin
        continue;
      end
      for (int r = 0; r < RAYS; r++) begin
        if (ray_status[lane][r] == RayIdle && below(100) < pick_pct) begin
          ray_status[lane][r] = RayReady;
          ray_index[lane][r] = pool[below(POOL)];
        end
      end
      if (below(100) >= launch_pct) begin
        continue;
      end
      chosen = -1;
      for (int r = 0; r < RAYS && woken_first; r++) begin
        if (ray_status[lane][r] == RayReady && ray_woken[lane][r] && chosen < 0) begin
          chosen = r;
        end
      end
      for (int offset = 0; offset < RAYS && chosen < 0; offset++) begin
        if (ray_status[lane][(offset + int'(cycle)) % RAYS] == RayReady) begin
          chosen = (offset + int'(cycle)) % RAYS;
        end
      end
      if (chosen < 0) begin
        continue;
      end
      ray_status[lane][chosen] = RayFetching;
      launched_ray[lane][slot] = chosen;
      launched_cycle[lane][slot] = cycle;
      req_valid[lane] = 1'b1;
      req_index[lane] = ray_index[lane][chosen];
      req_woken[lane] = ray_woken[lane][chosen];
      req_mshr[lane] = ray_woken[lane][chosen] ? ray_mshr[lane][chosen] : 4'd0;
    end
  endtask

  // l1: takes requests, returns two beats for each in request order
  task automatic serve_l1();
    logic [25:0] index;
    l1_req_ready = below(100) < ready_pct;
    if (l1_req_valid && l1_req_ready) begin
      requests_l1++;
      index = l1_req_addr[31:6];
      if (l1_req_addr[5:0] != 6'd0) begin
        fail("l1 request address not aligned to a line");
      end
      foreach (owed_index[k]) begin
        if (owed_index[k] == index) begin
          fail($sformatf("line %h requested twice while outstanding", index));
        end
      end
      if (owed_index.size() >= 16) begin
        fail("more than 16 l1 requests outstanding");
      end
      owed_index.push_back(index);
      owed_due.push_back(cycle + 1 + longint'(latency_min + below(latency_max - latency_min + 1)));
    end
    l1_fill_valid = 1'b0;
    l1_fill_data = '0;
    if (owed_index.size() != 0 && owed_due[0] <= cycle && below(100) >= gap_pct) begin
      l1_fill_valid = 1'b1;
      l1_fill_data = beat_high ? line_data(owed_index[0], epoch)[511:256]
                               : line_data(owed_index[0], epoch)[255:0];
      if (beat_high) begin
        void'(owed_index.pop_front());
        void'(owed_due.pop_front());
      end
      beat_high = ~beat_high;
    end
  endtask

  // one cycle of the bench, between the edges
  task automatic step();
    @(negedge clk);
    cycle++;
    take_responses();
    take_wake();
    launch();
    serve_l1();
  endtask

  task automatic drain(input int unsigned limit);
    int unsigned waited;
    bit settled;
    traffic = 1'b0;
    waited = 0;
    settled = 1'b0;
    while (!settled && waited < limit) begin
      step();
      waited++;
      settled = !busy && owed_index.size() == 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int r = 0; r < RAYS; r++) begin
          if (ray_status[lane][r] != RayIdle && ray_status[lane][r] != RayReady) begin
            settled = 1'b0;
          end
        end
      end
      if (settled) begin
        for (int k = 0; k < 8; k++) begin
          step();
        end
      end
    end
    if (!settled) begin
      fail("traffic did not drain: a ray stayed parked or an MSHR held");
    end
  endtask

  // ready rays left over are finished before the next phase
  task automatic run_traffic(input int unsigned cycles);
    traffic = 1'b1;
    for (int unsigned k = 0; k < cycles; k++) begin
      step();
    end
    pick_pct = 0;
    for (int unsigned k = 0; k < 3000; k++) begin
      step();
    end
    pick_pct = 30;
    drain(3000);
  endtask

  task automatic reset_cache(input int unsigned cycles);
    @(negedge clk);
    rst_n = 1'b0;
    traffic = 1'b0;
    req_valid = '0;
    l1_fill_valid = 1'b0;
    owed_index.delete();
    owed_due.delete();
    beat_high = 1'b0;
    clear_lanes();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // march c- over every macro of the partition, as the bist controller drives it
  task automatic run_bist();
    int unsigned order [6];
    logic background [6];
    logic expect_value [6];
    bit does_read [6];
    bit does_write [6];
    order = '{0, 0, 0, 1, 1, 0};
    does_read = '{0, 1, 1, 1, 1, 1};
    does_write = '{1, 1, 1, 1, 1, 0};
    expect_value = '{0, 0, 1, 0, 1, 0};
    background = '{0, 1, 0, 1, 0, 0};
    @(negedge clk);
    bist_mode = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int element = 0; element < 6; element++) begin
      for (int step_address = 0; step_address < 64; step_address++) begin
        if (does_read[element]) begin
          bist_cmd_valid = 1'b1;
          bist_cmd_write = 1'b0;
          bist_cmd_addr = 7'(order[element] != 0 ? 63 - step_address : step_address);
          bist_cmd_data = expect_value[element];
          @(negedge clk);
        end
        if (does_write[element]) begin
          bist_cmd_valid = 1'b1;
          bist_cmd_write = 1'b1;
          bist_cmd_addr = 7'(order[element] != 0 ? 63 - step_address : step_address);
          bist_cmd_data = background[element];
          @(negedge clk);
        end
      end
    end
    bist_cmd_valid = 1'b0;
    repeat (8) @(negedge clk);
    bist_mode = 1'b0;
    @(negedge clk);
  endtask

  logic [11:0] expected_fail = '0;

  initial begin
    string fault;
    int fail_bit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int lane = 0; lane < 4; lane++) begin
      lanes_used[lane] = 1'b1;
    end
    req_valid = '0;
    req_index = '0;
    req_woken = '0;
    req_mshr = '0;
    l1_req_ready = 1'b0;
    l1_fill_valid = 1'b0;
    l1_fill_data = '0;
    invalidate = 1'b0;
    bist_mode = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_write = 1'b0;
    bist_cmd_addr = '0;
    bist_cmd_data = 1'b0;
    bist_clear = 1'b0;
    clear_lanes();
    fill_pool(test_name);
    reset_cache(32);
    repeat (4) @(negedge clk);

    case (test_name)
      "latency": begin
        lanes_used = '{1'b1, 1'b0, 1'b0, 1'b0};
        for (int k = 0; k < POOL; k++) begin
          pool[k] = 26'h12345;
        end
        launch_pct = 100;
        run_traffic(200);
        $display("FIGURE hit_latency_cycles %0d", latency_worst);
        if (latency_worst != 7 || latency_best != 7) begin
          fail($sformatf("hit latency %0d to %0d cycles, not 7", latency_best, latency_worst));
        end
      end
      // woken rays wait their turn and fills come back fast, so that a fill to a pinned
      // way would land before the woken reads
      "hot_set": begin
        launch_pct = 90;
        woken_first = 1'b0;
        latency_min = 1;
        latency_max = 4;
        gap_pct = 0;
        ready_pct = 100;
        run_traffic(4000);
      end
      "one_bank": begin
        launch_pct = 90;
        run_traffic(4000);
      end
      "invalidate": begin
        run_traffic(2000);
        @(negedge clk);
        epoch = 1;
        invalidate = 1'b1;
        @(negedge clk);
        invalidate = 1'b0;
        repeat (4) @(negedge clk);
        run_traffic(2000);
      end
      "reset": begin
        traffic = 1'b1;
        repeat (700) step();
        reset_cache(32);
        repeat (2) @(negedge clk);
        epoch = 2;
        run_traffic(2000);
      end
      "bist": begin
        expected_fail = '0;
        // the macro models read +mem_fault, and a faulty macro spoils traffic, so that run
        // checks the fail bits alone; the bit that the fault should set comes with it
        if ($value$plusargs("mem_fault=%s", fault)) begin
          if (!$value$plusargs("fail_bit=%d", fail_bit)) begin
            fail_bit = 8;
          end
          expected_fail[fail_bit] = 1'b1;
        end else begin
          run_traffic(1000);
        end
        run_bist();
        if (bist_fail != expected_fail) begin
          fail($sformatf("bist_fail %h, expected %h", bist_fail, expected_fail));
        end
        // the march leaves zeros in every macro, so a valid bit left set would return a
        // zero line for a line of tag zero in a set that held lines before
        if (expected_fail == '0) begin
          for (int k = 0; k < POOL; k++) begin
            pool[k] = 26'(k % 16);
          end
          notices = 0;
          run_traffic(1500);
          if (notices == 0) begin
            fail("no miss after bist");
          end
        end
      end
      default: begin
        run_traffic(6000);
      end
    endcase

    $display("hits %0d (woken %0d), miss notices %0d, retries %0d, wakes %0d, ready on notice %0d, l1 requests %0d",
             hits, hits_woken, notices, retries, wakes, ready_on_notice, requests_l1);
    if (hits == 0 && expected_fail == '0) begin
      fail("no hit at all");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("error: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
