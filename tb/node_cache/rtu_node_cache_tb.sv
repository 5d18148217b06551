module rtu_node_cache_tb;

  import rtu_node_cache_tb_pkg::*;

  localparam int LANES = 4;
  localparam int RAYS = 8;
  localparam int RECORDS = 65536;
  localparam int MSHRS = 16;
  localparam int RESET_CYCLES = 32;

  // pool of the random runs: four banks, four sets, three tags
  localparam int POOL_SETS = 4;
  localparam int POOL_TAGS = 3;
  localparam int BANKS = 4;

  real period_ns = 1.25;
  string test_name = "random";
  string then_name;
  int unsigned seed = 1;
  int unsigned random_state;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0] req_valid = '0;
  logic [LANES-1:0][25:0] req_index = '0;
  logic [LANES-1:0] req_woken = '0;
  logic [LANES-1:0][3:0] req_mshr = '0;
  logic [LANES-1:0][1:0] rsp_kind;
  logic [LANES-1:0][511:0] rsp_data;
  logic [LANES-1:0][3:0] rsp_mshr;
  logic wake_valid;
  logic [3:0] wake_mshr;
  logic l1_req_valid;
  logic l1_req_ready;
  logic [31:0] l1_req_addr;
  logic l1_fill_valid;
  logic [255:0] l1_fill_data;
  logic invalidate = 1'b0;
  logic busy;
  int unsigned image_version = 0;

  // bist and test ports, driven between edges as from the controller's flops
  logic bist_mode = 1'b0;
  logic bist_cmd_valid = 1'b0;
  logic bist_cmd_write = 1'b0;
  logic [6:0] bist_cmd_addr = '0;
  logic bist_cmd_data = 1'b0;
  logic bist_clear = 1'b0;
  logic [11:0] bist_fail;
  logic test_mode = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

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
    .test_mode       (test_mode),
    .scan_in         ('0),
    .scan_out        ()
  );

  rtu_node_cache_tb_l1 u_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .image_version (image_version),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_addr   (l1_req_addr),
    .l1_fill_valid (l1_fill_valid),
    .l1_fill_data  (l1_fill_data)
  );

  // results
  int errors = 0;
  longint unsigned cycle = 0;
  int reset_age = 0;
  int requests = 0;
  int hits = 0;
  int misses = 0;
  int joins = 0;
  int retries = 0;
  int woken_retries = 0;
  int allocations = 0;
  int wakes = 0;
  int epoch_allocations = 0;
  int epoch_wakes = 0;
  int l1_requests = 0;
  int fills = 0;
  int hit_latency = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // request records, by id
  int next_id = 0;
  logic [25:0] rec_index [RECORDS];
  bit rec_woken [RECORDS];
  logic [3:0] rec_woken_mshr [RECORDS];
  int rec_ray [RECORDS];
  longint unsigned rec_launch [RECORDS];
  longint unsigned rec_cycle [RECORDS];
  logic [1:0] rec_kind [RECORDS];
  logic [3:0] rec_mshr [RECORDS];
  bit rec_done [RECORDS];
  logic [1:0] rec_expect [RECORDS];

  // launches of the last seven edges, newest first
  int history [LANES][7];
  int in_flight [LANES];

  // launches that a test asks for at the next edge
  bit pending_valid [LANES];
  int pending_id [LANES];
  bit pending_invalidate = 0;

  // the MSHRs as the responses show them
  bit mshr_held [MSHRS];
  logic [25:0] mshr_line [MSHRS];
  int mshr_count [MSHRS];
  bit mshr_woke [MSHRS];
  longint unsigned mshr_wake_cycle [MSHRS];

  // lines that a fill has brought since reset or invalidation, fills owed, and the
  // allocations and L1 requests of each line
  bit filled [int];
  logic [25:0] owed [$];
  bit beat_high = 0;
  int allocated_lines [int];
  int requested_lines [int];

  // rays of the random runs
  typedef enum int { RAY_IDLE, RAY_READY, RAY_FETCHING, RAY_PARKED } ray_state_t;
  bit generating = 0;
  bit auto_lanes = 0;
  int launch_pct = 80;
  int hot_pct = 0;
  logic [25:0] hot_line [4];
  int hot_lines = 3;
  ray_state_t ray_state [LANES][RAYS];
  logic [25:0] ray_index [LANES][RAYS];
  bit ray_woken [LANES][RAYS];
  logic [3:0] ray_mshr [LANES][RAYS];
  int nodes_done = 0;

  function automatic void clear_state();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 7; i++) begin
        history[lane][i] = -1;
      end
      in_flight[lane] = 0;
      pending_valid[lane] = 0;
      for (int r = 0; r < RAYS; r++) begin
        ray_state[lane][r] = RAY_IDLE;
        ray_woken[lane][r] = 0;
      end
    end
    for (int m = 0; m < MSHRS; m++) begin
      mshr_held[m] = 0;
      mshr_woke[m] = 0;
      mshr_count[m] = 0;
    end
    filled.delete();
    owed.delete();
    beat_high = 0;
    allocated_lines.delete();
    requested_lines.delete();
    epoch_allocations = 0;
    epoch_wakes = 0;
    pending_invalidate = 0;
  endfunction

  // response checks

  function automatic void take_response(input int lane, input int id, input logic [1:0] kind,
                                        input logic [511:0] data, input logic [3:0] mshr);
    int slot;
    int ray;
    logic [25:0] index;
    logic [3:0] m;
    slot = id % RECORDS;
    index = rec_index[slot];
    ray = rec_ray[slot];
    rec_kind[slot] = kind;
    rec_mshr[slot] = mshr;
    rec_cycle[slot] = cycle;
    rec_done[slot] = 1;
    in_flight[lane]--;

    // a case that knows the outcome in advance names it
    if (rec_expect[slot] != 2'd0 && kind !== rec_expect[slot]) begin
      error($sformatf("lane %0d request for line %0h: response kind %0d, expected %0d", lane, index, kind, rec_expect[slot]));
    end

    case (kind)
      2'd1: begin
        hits++;
        if (!filled.exists(int'(index))) begin
          error($sformatf("lane %0d hit on line %0h that no fill has brought", lane, index));
        end else if (data !== line_data(index, image_version)) begin
          error($sformatf("lane %0d hit on line %0h returned other data", lane, index));
        end
        if (rec_woken[slot]) begin
          m = rec_woken_mshr[slot];
          if (!mshr_held[m] || !mshr_woke[m] || mshr_line[m] != index) begin
            error($sformatf("lane %0d woken hit on line %0h without its pinned MSHR %0d", lane, index, m));
          end else begin
            mshr_count[m]--;
            if (mshr_count[m] == 0) begin
              mshr_held[m] = 0;
            end
          end
        end
        if (ray >= 0) begin
          ray_state[lane][ray] = RAY_IDLE;
          ray_woken[lane][ray] = 0;
          nodes_done++;
        end
      end

      2'd2: begin
        misses++;
        if (^mshr === 1'bx) begin
          error($sformatf("lane %0d miss notice with an unknown MSHR", lane));
        end else if (rec_woken[slot]) begin
          error($sformatf("lane %0d woken read of line %0h answered with a miss", lane, index));
        end else if (mshr[3:2] != index[1:0]) begin
          error($sformatf("lane %0d miss notice names MSHR %0d of another bank", lane, mshr));
        end else if (mshr_held[mshr]) begin
          if (mshr_line[mshr] != index) begin
            error($sformatf("lane %0d miss notice names MSHR %0d, which holds another line", lane, mshr));
          end else if (mshr_woke[mshr]) begin
            error($sformatf("lane %0d miss notice for MSHR %0d after its wake", lane, mshr));
          end else begin
            mshr_count[mshr]++;
            joins++;
          end
        end else begin
          for (int n = 0; n < MSHRS; n++) begin
            if (mshr_held[n] && mshr_line[n] == index) begin
              error($sformatf("lane %0d miss notice names a second MSHR for line %0h", lane, index));
            end
          end
          mshr_held[mshr] = 1;
          mshr_line[mshr] = index;
          mshr_count[mshr] = 1;
          mshr_woke[mshr] = 0;
          allocations++;
          epoch_allocations++;
          allocated_lines[int'(index)] = allocated_lines.exists(int'(index)) ? allocated_lines[int'(index)] + 1 : 1;
        end
        if (wake_valid === 1'b1 && wake_mshr == mshr) begin
          error($sformatf("lane %0d miss notice and wake for MSHR %0d in one cycle", lane, mshr));
        end
        if (ray >= 0) begin
          ray_state[lane][ray] = RAY_PARKED;
          ray_mshr[lane][ray] = mshr;
        end
      end

      2'd3: begin
        retries++;
        if (rec_woken[slot]) begin
          woken_retries++;
        end
        if (ray >= 0) begin
          ray_state[lane][ray] = RAY_READY;
        end
      end

      default: begin
        error($sformatf("lane %0d has no response seven cycles after its launch", lane));
        if (ray >= 0) begin
          ray_state[lane][ray] = RAY_READY;
        end
      end
    endcase
  endfunction

  function automatic void take_wake(input logic [3:0] m);
    if (^m === 1'bx) begin
      error("wake with an unknown MSHR");
      return;
    end
    if (!mshr_held[m]) begin
      error($sformatf("wake for MSHR %0d, which no miss notice named", m));
    end else if (mshr_woke[m]) begin
      error($sformatf("second wake for MSHR %0d", m));
    end else if (!filled.exists(int'(mshr_line[m]))) begin
      error($sformatf("wake for MSHR %0d before its fill arrived", m));
    end else begin
      mshr_woke[m] = 1;
      mshr_wake_cycle[m] = cycle;
      wakes++;
      epoch_wakes++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < RAYS; r++) begin
        if (ray_state[lane][r] == RAY_PARKED && ray_mshr[lane][r] == m) begin
          ray_state[lane][r] = RAY_READY;
          ray_woken[lane][r] = 1;
        end
      end
    end
  endfunction

  // L1 port checks
  function automatic void watch_l1();
    logic [25:0] index;
    if (l1_req_valid !== 1'b0 && l1_req_valid !== 1'b1) begin
      error("l1_req_valid is unknown");
    end
    if (l1_req_valid === 1'b1 && l1_req_ready === 1'b1) begin
      index = l1_req_addr[31:6];
      l1_requests++;
      if (l1_req_addr[5:0] != 6'd0) begin
        error($sformatf("L1 request address %0h is not line aligned", l1_req_addr));
      end
      foreach (owed[i]) begin
        if (owed[i] == index) begin
          error($sformatf("line %0h requested twice while outstanding", index));
        end
      end
      owed.push_back(index);
      if (owed.size() > 16) begin
        error("more than 16 L1 requests outstanding");
      end
      requested_lines[int'(index)] = requested_lines.exists(int'(index)) ? requested_lines[int'(index)] + 1 : 1;
    end
    if (l1_fill_valid === 1'b1) begin
      if (owed.size() == 0) begin
        error("fill beat with no L1 request outstanding");
      end else if (!beat_high) begin
        beat_high = 1;
      end else begin
        beat_high = 0;
        filled[int'(owed[0])] = 1;
        owed.pop_front();
        fills++;
      end
    end
    if (owed.size() > 0 && busy !== 1'b1) begin
      error("busy is low while a fill is owed");
    end
  endfunction

  // rays of the random runs pick a node, woken rays first
  function automatic logic [25:0] random_line();
    if (random_below(100) < hot_pct) begin
      return hot_line[random_below(hot_lines)];
    end
    return line_index(random_below(POOL_TAGS), random_below(POOL_SETS), random_below(BANKS));
  endfunction

  function automatic int pick_ray(input int lane);
    int start;
    int r;
    start = random_below(RAYS);
    for (int i = 0; i < RAYS; i++) begin
      r = (start + i) % RAYS;
      if (ray_state[lane][r] == RAY_READY && ray_woken[lane][r]) begin
        return r;
      end
    end
    for (int i = 0; i < RAYS; i++) begin
      r = (start + i) % RAYS;
      if (ray_state[lane][r] == RAY_READY) begin
        return r;
      end
    end
    if (generating) begin
      for (int i = 0; i < RAYS; i++) begin
        r = (start + i) % RAYS;
        if (ray_state[lane][r] == RAY_IDLE) begin
          ray_state[lane][r] = RAY_READY;
          ray_index[lane][r] = random_line();
          ray_woken[lane][r] = 0;
          return r;
        end
      end
    end
    return -1;
  endfunction

  function automatic int new_record(input int lane, input logic [25:0] index, input bit woken,
                                    input logic [3:0] mshr, input int ray);
    int id;
    int slot;
    id = next_id;
    next_id++;
    slot = id % RECORDS;
    rec_index[slot] = index;
    rec_woken[slot] = woken;
    rec_woken_mshr[slot] = mshr;
    rec_ray[slot] = ray;
    rec_done[slot] = 0;
    rec_expect[slot] = 2'd0;
    return id;
  endfunction

  // one clock edge of the four lanes: take the responses of the launches seven edges
  // back, then the wake, then launch
  always @(posedge clk) begin
    int id;
    int ray;
    cycle++;
    if (!rst_n) begin
      reset_age++;
      clear_state();
      // the reset is registered at the partition's input, so the flops clear at the second
      // reset edge and outputs are quiet from the third on
      if (reset_age > 2) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (rsp_kind[lane] !== 2'd0) begin
            error($sformatf("lane %0d response during reset", lane));
          end
        end
        if (wake_valid !== 1'b0) begin
          error("wake during reset");
        end
      end
      req_valid <= '0;
      invalidate <= 1'b0;
    end else begin
      reset_age = 0;
      if (wake_valid !== 1'b0 && wake_valid !== 1'b1) begin
        error("wake_valid is unknown");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        id = history[lane][6];
        if (id < 0) begin
          if (rsp_kind[lane] !== 2'd0) begin
            error($sformatf("lane %0d response with no launch seven cycles earlier", lane));
          end
        end else begin
          take_response(lane, id, rsp_kind[lane], rsp_data[lane], rsp_mshr[lane]);
        end
      end
      if (wake_valid === 1'b1) begin
        take_wake(wake_mshr);
      end
      watch_l1();

      for (int lane = 0; lane < LANES; lane++) begin
        id = -1;
        if (pending_valid[lane]) begin
          id = pending_id[lane];
          pending_valid[lane] = 0;
        end else if (auto_lanes && random_below(100) < launch_pct) begin
          ray = pick_ray(lane);
          if (ray >= 0) begin
            id = new_record(lane, ray_index[lane][ray], ray_woken[lane][ray], ray_mshr[lane][ray], ray);
            ray_state[lane][ray] = RAY_FETCHING;
          end
        end
        for (int i = 6; i > 0; i--) begin
          history[lane][i] = history[lane][i - 1];
        end
        history[lane][0] = id;
        if (id >= 0) begin
          rec_launch[id % RECORDS] = cycle;
          in_flight[lane]++;
          requests++;
          req_valid[lane] <= 1'b1;
          req_index[lane] <= rec_index[id % RECORDS];
          req_woken[lane] <= rec_woken[id % RECORDS];
          req_mshr[lane] <= rec_woken[id % RECORDS] ? rec_woken_mshr[id % RECORDS] : 4'(random_below(16));
        end else begin
          // an idle port carries junk that the node cache must ignore
          req_valid[lane] <= 1'b0;
          req_index[lane] <= 26'(random_below(1 << 26));
          req_woken[lane] <= 1'(random_below(2));
          req_mshr[lane] <= 4'(random_below(16));
        end
      end

      invalidate <= pending_invalidate;
      if (pending_invalidate) begin
        filled.delete();
        pending_invalidate = 0;
      end
    end
  end

  // test steps, taken between edges

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(input int lane, input logic [25:0] index, input bit woken,
                         input logic [3:0] mshr, output int id);
    if (pending_valid[lane]) begin
      error($sformatf("test launched twice on lane %0d in one cycle", lane));
    end
    id = new_record(lane, index, woken, mshr, -1);
    pending_valid[lane] = 1;
    pending_id[lane] = id;
  endtask

  task automatic wait_response(input int id);
    int waited;
    waited = 0;
    while (!rec_done[id % RECORDS]) begin
      step();
      waited++;
      if (waited > 20) begin
        error("test waited for a response that never came");
        return;
      end
    end
  endtask

  function automatic logic [1:0] kind_of(input int id);
    return rec_kind[id % RECORDS];
  endfunction

  function automatic logic [3:0] mshr_of(input int id);
    return rec_mshr[id % RECORDS];
  endfunction

  task automatic wait_wake(input logic [3:0] m);
    int waited;
    waited = 0;
    while (!mshr_woke[m]) begin
      step();
      waited++;
      if (waited > 2000) begin
        error($sformatf("MSHR %0d was never woken", m));
        return;
      end
    end
  endtask

  // a lane's ray asks for a line until it has the node, waking on its MSHR in between
  task automatic fetch(input int lane, input logic [25:0] index);
    int id;
    bit woken;
    logic [3:0] m;
    woken = 0;
    m = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      request(lane, index, woken, m, id);
      step();
      wait_response(id);
      case (kind_of(id))
        2'd1: return;
        2'd2: begin
          m = mshr_of(id);
          wait_wake(m);
          woken = 1;
        end
        default: begin
        end
      endcase
      step();
    end
    error($sformatf("lane %0d never got line %0h", lane, index));
  endtask

  // a first request for a line that must miss, repeated after a retry
  task automatic first_miss(input int lane, input logic [25:0] index, output logic [3:0] m);
    int id;
    m = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      request(lane, index, 0, 0, id);
      step();
      wait_response(id);
      if (kind_of(id) == 2'd2) begin
        m = mshr_of(id);
        return;
      end
      if (kind_of(id) != 2'd3) begin
        error($sformatf("lane %0d first read of line %0h did not miss", lane, index));
        return;
      end
      step();
    end
    error($sformatf("lane %0d first read of line %0h was retried for good", lane, index));
  endtask

  // woken read of a ray that holds a pin, repeated after a retry
  task automatic read_pinned(input int lane, input logic [25:0] index, input logic [3:0] m);
    int id;
    for (int attempt = 0; attempt < 200; attempt++) begin
      request(lane, index, 1, m, id);
      step();
      wait_response(id);
      if (kind_of(id) == 2'd1) begin
        return;
      end
      if (kind_of(id) != 2'd3) begin
        return;
      end
      step();
    end
    error($sformatf("lane %0d woken read of line %0h never hit", lane, index));
  endtask

  task automatic quiesce();
    int waited;
    bit quiet;
    generating = 0;
    waited = 0;
    quiet = 0;
    while (!quiet) begin
      step();
      waited++;
      quiet = busy === 1'b0 && owed.size() == 0;
      for (int lane = 0; lane < LANES; lane++) begin
        quiet = quiet && in_flight[lane] == 0 && !pending_valid[lane];
        for (int r = 0; r < RAYS; r++) begin
          quiet = quiet && ray_state[lane][r] == RAY_IDLE;
        end
      end
      for (int m = 0; m < MSHRS; m++) begin
        quiet = quiet && !mshr_held[m];
      end
      if (waited > 20000) begin
        error("traffic did not drain: a ray stays parked, an MSHR stays held or busy stays high");
        for (int m = 0; m < MSHRS; m++) begin
          if (mshr_held[m]) begin
            $display("  MSHR %0d holds line %0h, count %0d, woken %0d", m, mshr_line[m], mshr_count[m], mshr_woke[m]);
          end
        end
        return;
      end
    end
    auto_lanes = 0;
  endtask

  task automatic release_fill();
    u_l1.releases++;
  endtask

  task automatic set_l1(input int ready_pct, input int latency_min, input int latency_max,
                        input int gap_max, input bit hold);
    u_l1.ready_pct = ready_pct;
    u_l1.latency_min = latency_min;
    u_l1.latency_max = latency_max;
    u_l1.gap_max = gap_max;
    u_l1.hold = hold;
    u_l1.releases = 0;
  endtask

  task automatic expect_kind(input int id, input logic [1:0] kind, input string text);
    if (kind_of(id) != kind) begin
      error($sformatf("%s: response kind %0d, expected %0d", text, kind_of(id), kind));
    end
  endtask

  // cases

  task automatic test_latency();
    int id;
    int latency;
    set_l1(100, 2, 2, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      fetch(lane, line_index(5, 3, lane));
    end
    quiesce();
    // the latency is read off the lane's response port, apart from the slot checks
    for (int lane = 0; lane < LANES; lane++) begin
      request(lane, line_index(5, 3, lane), 0, 0, id);
      step();
      latency = 0;
      for (int wait_cycles = 0; wait_cycles < 12 && latency == 0; wait_cycles++) begin
        if (rsp_kind[lane] !== 2'd0) begin
          latency = int'(cycle + 1 - rec_launch[id % RECORDS]);
          if (rsp_kind[lane] !== 2'd1) begin
            latency = -1;
          end
        end
        step();
      end
      wait_response(id);
      expect_kind(id, 2'd1, "uncontended read of a cached line");
      if (latency <= 0) begin
        error($sformatf("lane %0d: no hit to time", lane));
        hit_latency = -1;
      end else if (hit_latency >= 0 && latency > hit_latency) begin
        hit_latency = latency;
      end
      step(3);
    end
    if (hit_latency > 0) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency);
    end
  endtask

  task automatic test_collide();
    int id [LANES];
    int won;
    int wins [LANES];
    logic [1:0] kinds [9];
    int retry_offsets;
    logic [25:0] cached [LANES];
    logic [25:0] line;
    logic [3:0] m;
    int after [4];
    logic [3:0] asking [4];
    int chosen [LANES];
    int winner [4];

    // one cached line in every bank
    set_l1(100, 2, 2, 0, 0);
    for (int bank = 0; bank < 4; bank++) begin
      cached[bank] = line_index(1, 2, bank);
      fetch(bank, cached[bank]);
    end
    quiesce();

    // two lanes on one bank in one cycle: one is served, the other retried
    for (int pair = 0; pair < 2; pair++) begin
      request(2 * pair, cached[0], 0, 0, id[0]);
      request(2 * pair + 1, cached[0], 0, 0, id[1]);
      step();
      wait_response(id[0]);
      wait_response(id[1]);
      if (!((kind_of(id[0]) == 2'd1 && kind_of(id[1]) == 2'd3) || (kind_of(id[0]) == 2'd3 && kind_of(id[1]) == 2'd1))) begin
        error($sformatf("two lanes on one bank: kinds %0d and %0d, expected one hit and one retry", kind_of(id[0]), kind_of(id[1])));
      end
      step(2);
    end

    // four lanes on one bank, four times: one hit each time, and each lane wins once
    for (int lane = 0; lane < LANES; lane++) begin
      wins[lane] = 0;
    end
    for (int trial = 0; trial < 4; trial++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request(lane, cached[0], 0, 0, id[lane]);
      end
      step();
      won = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        wait_response(id[lane]);
        if (kind_of(id[lane]) == 2'd1) begin
          won++;
          wins[lane]++;
        end else if (kind_of(id[lane]) != 2'd3) begin
          error("four lanes on one bank: a response that is neither hit nor retry");
        end
      end
      if (won != 1) begin
        error($sformatf("four lanes on one bank: %0d hits, expected one", won));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (wins[lane] != 1) begin
        error($sformatf("four lanes on one bank four times: lane %0d won %0d times, expected once (round robin)", lane, wins[lane]));
      end
    end

    // four lanes on four banks in one cycle: all served
    for (int lane = 0; lane < LANES; lane++) begin
      request(lane, cached[lane], 0, 0, id[lane]);
    end
    step();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_response(id[lane]);
      expect_kind(id[lane], 2'd1, "four lanes on four banks");
    end
    quiesce();

    // grant order: each bank grants the first requesting lane after the lane it granted
    // last, so a lane alone on every bank sets where each bank starts
    for (int lane = 0; lane < LANES; lane++) begin
      request(lane, cached[lane], 0, 0, id[lane]);
      after[lane] = (lane + 1) % 4;
    end
    step();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_response(id[lane]);
      expect_kind(id[lane], 2'd1, "lane alone on a bank");
    end

    // then random lanes on random banks, every request a hit if granted; every other
    // cycle uses banks 0 and 1 alone, so that more lanes meet
    for (int lane = 0; lane < LANES; lane++) begin
      wins[lane] = 0;
    end
    for (int round = 0; round < 400; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        asking[bank] = '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        chosen[lane] = -1;
        if (random_below(100) < 85) begin
          chosen[lane] = int'(random_below(round % 2 == 0 ? 4 : 2));
          asking[chosen[lane]][lane] = 1'b1;
          request(lane, cached[chosen[lane]], 0, 0, id[lane]);
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        winner[bank] = -1;
        for (int offset = 0; offset < 4 && winner[bank] < 0; offset++) begin
          if (asking[bank][(after[bank] + offset) % 4]) begin
            winner[bank] = (after[bank] + offset) % 4;
          end
        end
        if (winner[bank] >= 0) begin
          after[bank] = (winner[bank] + 1) % 4;
          wins[winner[bank]]++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (chosen[lane] >= 0) begin
          rec_expect[id[lane] % RECORDS] = winner[chosen[lane]] == lane ? 2'd1 : 2'd3;
        end
      end
      step();
    end
    step(8);

    // no lane starves
    for (int lane = 0; lane < LANES; lane++) begin
      if (wins[lane] < 40) begin
        error($sformatf("random lanes on random banks: lane %0d won %0d times", lane, wins[lane]));
      end
    end
    quiesce();

    // a request to a fill's bank launched at offsets around the edge h that drives the
    // high beat: launches at h and h+1 meet the fill's slots and are retried
    set_l1(100, 2, 2, 0, 1);
    retry_offsets = 0;
    for (int d = -3; d <= 5; d++) begin
      line = line_index(2, 10 + d, 0);
      request(0, line, 0, 0, id[0]);
      step();
      wait_response(id[0]);
      expect_kind(id[0], 2'd2, "miss before a held fill");
      m = mshr_of(id[0]);
      step(4);
      // the low beat is driven at the edge after the release, the high beat at h
      for (int t = -4; t <= 6; t++) begin
        if (t == -1) begin
          release_fill();
        end
        if (t == d) begin
          request(1, cached[0], 0, 0, id[1]);
        end
        step();
      end
      wait_response(id[1]);
      kinds[d + 3] = kind_of(id[1]);
      if (kinds[d + 3] == 2'd3) begin
        retry_offsets++;
      end
      if ((d == 0 || d == 1) != (kinds[d + 3] == 2'd3)) begin
        error($sformatf("request launched at h%s%0d to the fill's bank: kind %0d", d < 0 ? "" : "+", d, kinds[d + 3]));
      end
      wait_wake(m);
      read_pinned(0, line, m);
      quiesce();
    end
    set_l1(100, 2, 2, 0, 0);

    // two lanes collide on a bank with a miss among them, then a third request meets the
    // fill's read slot and must still be answered seven cycles after its launch
    set_l1(100, 2, 2, 0, 1);
    line = line_index(3, 20, 0);
    request(0, line, 0, 0, id[0]);
    request(1, cached[0], 0, 0, id[1]);
    step();
    wait_response(id[0]);
    wait_response(id[1]);
    if (kind_of(id[0]) == 2'd3) begin
      request(0, line, 0, 0, id[0]);
      step();
      wait_response(id[0]);
    end
    expect_kind(id[0], 2'd2, "miss after a collision");
    m = mshr_of(id[0]);
    step(4);
    release_fill();
    step();
    request(2, cached[0], 0, 0, id[2]);
    step();
    wait_response(id[2]);
    expect_kind(id[2], 2'd3, "request launched at h, in the fill's read slot");
    wait_wake(m);
    read_pinned(0, line, m);
    set_l1(100, 2, 2, 0, 0);
    quiesce();
    woken_first(cached);
  endtask

  // In each bank, each lane's woken read meets plain requests that the round robin
  // favours, and then a woken read that another woken read refused holds off a lone plain
  // request. The woken flag counts only in the bank that the MSHR names, and each bank
  // compares it lane by lane, so every lane is tried on every bank.
  task automatic woken_first(input logic [25:0] cached [LANES]);
    int id [LANES];
    int plain;
    logic [25:0] pinned [LANES];
    logic [3:0] m [LANES];
    int other;
    int third;
    int favoured;
    int refused;
    int held_off;
    int granted;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        other = (lane + 1) % 4;
        third = (lane + 2) % 4;

        // pins of this lane and the next, not yet read
        pinned[lane] = line_index(6, 24 + lane, bank);
        pinned[other] = line_index(7, 24 + lane, bank);
        first_miss(lane, pinned[lane], m[lane]);
        first_miss(other, pinned[other], m[other]);
        wait_wake(m[lane]);
        wait_wake(m[other]);
        step(4);

        // a lone grant moves the pointer past this lane, yet its woken read goes first
        request(lane, cached[bank], 0, 0, plain);
        step();
        for (int k = 0; k < LANES; k++) begin
          if (k == lane) begin
            request(k, pinned[lane], 1, m[lane], id[k]);
          end else begin
            request(k, cached[bank], 0, 0, id[k]);
          end
        end
        step();
        for (int k = 0; k < LANES; k++) begin
          wait_response(id[k]);
          if (k == lane) begin
            expect_kind(id[k], 2'd1, $sformatf("bank %0d, woken read of lane %0d with plain requests of the others", bank, k));
          end else begin
            expect_kind(id[k], 2'd3, $sformatf("bank %0d, plain request of lane %0d with a woken read of lane %0d", bank, k, lane));
          end
        end
        expect_kind(plain, 2'd1, $sformatf("bank %0d, lone request of lane %0d", bank, lane));

        // two woken reads: the pointer favours the next lane, and until this lane's read
        // is granted the bank takes no plain request
        if (kind_of(id[lane]) != 2'd1) begin
          read_pinned(lane, pinned[lane], m[lane]);
        end
        pinned[lane] = line_index(8, 24 + lane, bank);
        first_miss(lane, pinned[lane], m[lane]);
        wait_wake(m[lane]);
        step(4);
        request(lane, cached[bank], 0, 0, plain);
        step();
        request(lane, pinned[lane], 1, m[lane], refused);
        request(other, pinned[other], 1, m[other], favoured);
        step();
        request(third, cached[bank], 0, 0, held_off);
        step();
        request(lane, pinned[lane], 1, m[lane], granted);
        step();
        request(third, cached[bank], 0, 0, plain);
        step();
        wait_response(plain);
        expect_kind(favoured, 2'd1, $sformatf("bank %0d, woken read of lane %0d that the pointer favours", bank, other));
        expect_kind(refused, 2'd3, $sformatf("bank %0d, woken read of lane %0d refused by another", bank, lane));
        expect_kind(held_off, 2'd3, $sformatf("bank %0d, plain request of lane %0d while a refused woken read waits", bank, third));
        expect_kind(granted, 2'd1, $sformatf("bank %0d, woken read of lane %0d after its refusal", bank, lane));
        expect_kind(plain, 2'd1, $sformatf("bank %0d, plain request of lane %0d once the woken read is granted", bank, third));

        // every pin read
        if (kind_of(favoured) != 2'd1) begin
          read_pinned(other, pinned[other], m[other]);
        end
        if (kind_of(granted) != 2'd1) begin
          read_pinned(lane, pinned[lane], m[lane]);
        end
        quiesce();
      end
    end
  endtask

  task automatic test_join();
    int id0;
    int id1;
    logic [25:0] line;
    logic [3:0] m;
    int gap;

    // a second request for a line at offsets around the edge h that drives its high beat
    set_l1(100, 2, 2, 0, 1);
    for (int d = -4; d <= 3; d++) begin
      line = line_index(4, 16 + d, 0);
      request(0, line, 0, 0, id0);
      step();
      wait_response(id0);
      expect_kind(id0, 2'd2, "first miss of a line");
      m = mshr_of(id0);
      step(4);
      for (int t = -6; t <= 4; t++) begin
        if (t == -1) begin
          release_fill();
        end
        if (t == d) begin
          request(1, line, 0, 0, id1);
        end
        step();
      end
      wait_response(id1);
      wait_wake(m);
      if (d <= -1) begin
        expect_kind(id1, 2'd2, $sformatf("request launched at h%0d joins", d));
        if (kind_of(id1) == 2'd2) begin
          if (mshr_of(id1) != m) begin
            error("join names another MSHR");
          end
          gap = int'(mshr_wake_cycle[m] - rec_cycle[id1 % RECORDS]);
          if (gap < 2 || (d == -1 && gap != 2)) begin
            error($sformatf("join launched at h%0d: notice %0d cycles before the wake", d, gap));
          end
          read_pinned(1, line, m);
        end
      end else if (d <= 1) begin
        expect_kind(id1, 2'd3, $sformatf("request launched at h+%0d meets a fill slot", d));
      end else begin
        expect_kind(id1, 2'd1, $sformatf("request launched at h+%0d hits", d));
      end
      read_pinned(0, line, m);
      quiesce();
    end

    // two rays of one lane ask for a line on consecutive edges against a fast L1, the
    // second at every offset up to the fill
    set_l1(100, 1, 1, 0, 0);
    for (int d = 1; d <= 9; d++) begin
      line = line_index(5, d, 1);
      request(0, line, 0, 0, id0);
      step(d);
      request(0, line, 0, 0, id1);
      step();
      wait_response(id1);
      if (kind_of(id0) == 2'd2) begin
        wait_wake(mshr_of(id0));
        read_pinned(0, line, mshr_of(id0));
      end
      if (kind_of(id1) == 2'd2) begin
        read_pinned(0, line, mshr_of(id1));
      end
      quiesce();
    end
    two_ways();
    set_l1(100, 2, 2, 0, 0);
  endtask

  // two lines of one set miss while both are outstanding, and both stay cached, one a way
  task automatic two_ways();
    int id [2];
    logic [25:0] lines [2];
    logic [25:0] others [2];
    logic [3:0] other_mshr [2];

    set_l1(100, 20, 20, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int taken = 0; taken < 3; taken++) begin
        // Lines of other sets, pinned by unread wakes, hold the lowest MSHRs, so that the
        // pair also takes entries 1 to 3. Each entry adds its own way to the ways that a
        // victim must avoid.
        for (int k = 0; k < taken; k++) begin
          others[k] = line_index(9 + taken, 26 + k, bank);
          first_miss(2 + k, others[k], other_mshr[k]);
          wait_wake(other_mshr[k]);
        end

        for (int way = 0; way < 2; way++) begin
          lines[way] = line_index(7 + way, 11 + 10 * taken, bank);
          request(way, lines[way], 0, 0, id[way]);
          step();
        end
        for (int way = 0; way < 2; way++) begin
          wait_response(id[way]);
          expect_kind(id[way], 2'd2, $sformatf("line %0d of an empty set in bank %0d, with the other outstanding and %0d MSHRs held",
                                               way, bank, taken));
        end
        for (int way = 0; way < 2; way++) begin
          if (kind_of(id[way]) == 2'd2) begin
            wait_wake(mshr_of(id[way]));
            read_pinned(way, lines[way], mshr_of(id[way]));
          end
        end
        for (int k = 0; k < taken; k++) begin
          read_pinned(2 + k, others[k], other_mshr[k]);
        end
        quiesce();

        for (int way = 0; way < 2; way++) begin
          request(2 + way, lines[way], 0, 0, id[way]);
          step(2);
          wait_response(id[way]);
          expect_kind(id[way], 2'd1, $sformatf("line %0d of a set with two lines in bank %0d, after %0d MSHRs held",
                                               way, bank, taken));
        end
      end
    end
    quiesce();
  endtask

  task automatic test_hot_set();
    int id;
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] z;
    logic [3:0] mx;
    logic [3:0] my;
    logic [3:0] mz;

    set_l1(100, 2, 2, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      x = line_index(1, 7, bank);
      y = line_index(2, 7, bank);
      z = line_index(3, 7, bank);

      // two lines pinned by rays that have not read them yet; the second takes the way
      // that the first left free, so it must not be retried
      first_miss(0, x, mx);
      request(1, y, 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd2, "second line of a set while the first is reserved");
      my = mshr_of(id);
      wait_wake(mx);
      wait_wake(my);

      // a third line finds no way that is neither reserved nor pinned
      for (int i = 0; i < 3; i++) begin
        request(2, z, 0, 0, id);
        step();
        wait_response(id);
        expect_kind(id, 2'd3, "third line while both ways are pinned");
        step(2);
      end

      // a read that was not woken hits a pinned line and leaves its pin
      request(3, x, 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd1, "plain read of a pinned line");

      // x's ray reads it, so its way can be the victim, and y stays
      read_pinned(0, x, mx);
      request(2, z, 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd2, "third line once a way is free");
      mz = mshr_of(id);
      read_pinned(1, y, my);
      wait_wake(mz);
      read_pinned(2, z, mz);
      request(3, x, 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd2, "x after z replaced it");
      wait_wake(mshr_of(id));
      read_pinned(3, x, mshr_of(id));
      quiesce();
    end

    // all lanes on three lines of one set
    set_l1(80, 2, 20, 2, 0);
    hot_line[0] = x;
    hot_line[1] = y;
    hot_line[2] = z;
    hot_pct = 100;
    auto_lanes = 1;
    generating = 1;
    step(4000);
    quiesce();
  endtask

  task automatic test_woken_retry();
    int id;
    int ids [3];
    bit done [3];
    bit all_done;
    logic [25:0] b;
    logic [25:0] c;
    logic [25:0] d;
    logic [3:0] mb;
    logic [3:0] md;

    set_l1(100, 2, 2, 0, 0);
    b = line_index(1, 9, 0);
    c = line_index(2, 9, 0);
    d = line_index(3, 9, 0);

    // d is pinned for lane 3
    request(3, d, 0, 0, id);
    step();
    wait_response(id);
    expect_kind(id, 2'd2, "first miss of d");
    md = mshr_of(id);
    wait_wake(md);

    // three lanes miss b on consecutive edges and share one MSHR
    set_l1(100, 2, 2, 0, 1);
    for (int lane = 0; lane < 3; lane++) begin
      request(lane, b, 0, 0, ids[lane]);
      step();
    end
    for (int lane = 0; lane < 3; lane++) begin
      wait_response(ids[lane]);
      expect_kind(ids[lane], 2'd2, "miss of b");
    end
    mb = mshr_of(ids[0]);
    release_fill();
    wait_wake(mb);
    set_l1(100, 2, 2, 0, 0);

    // the three woken reads and a miss to the same set collide; retried woken reads keep
    // the pin, so c gets no way until every one of them has read b
    for (int lane = 0; lane < 3; lane++) begin
      done[lane] = 0;
    end
    for (int round = 0; round < 20; round++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (!done[lane]) begin
          request(lane, b, 1, mb, ids[lane]);
        end
      end
      request(3, c, 0, 0, id);
      step();
      all_done = 1;
      for (int lane = 0; lane < 3; lane++) begin
        if (!done[lane]) begin
          wait_response(ids[lane]);
          if (kind_of(ids[lane]) == 2'd1) begin
            done[lane] = 1;
          end
        end
        all_done = all_done & done[lane];
      end
      wait_response(id);
      expect_kind(id, 2'd3, "c while b and d are pinned");
      if (all_done) begin
        break;
      end
    end
    if (!all_done) begin
      error("woken reads of b never all hit");
    end
    if (woken_retries == 0) begin
      error("no woken read was retried, so the case was not reached");
    end
    read_pinned(3, d, md);
    fetch(3, c);
    quiesce();
  endtask

  // Both ways of a set are pinned for woken reads of lanes 0 and 3, and lanes 1 and 2 ask
  // for two more lines of the set. Lane 1 asks alone before each woken read meets lane 2,
  // so the round robin favours lane 2 every time.
  localparam int WOKEN_ATTEMPTS = 32;
  localparam int CLASH_ROUNDS = 64;

  task automatic test_set_clash();
    logic [25:0] pinned [2];
    logic [25:0] wanted [2];
    logic [3:0] m [2];
    int woken_lane [2];
    int attempts [2];
    bit read [2];
    int woken_id [2];
    int asked [$];
    int asked_lane [$];
    int id;

    set_l1(100, 2, 2, 0, 0);
    woken_lane[0] = 0;
    woken_lane[1] = 3;

    // the directed clash in each bank in turn
    for (int bank = 0; bank < BANKS; bank++) begin
      asked.delete();
      asked_lane.delete();
      for (int k = 0; k < 2; k++) begin
        pinned[k] = line_index(1 + k, 9, bank);
        wanted[k] = line_index(3 + k, 9, bank);
        attempts[k] = 0;
        read[k] = 0;
      end
      first_miss(woken_lane[0], pinned[0], m[0]);
      first_miss(woken_lane[1], pinned[1], m[1]);
      wait_wake(m[0]);
      wait_wake(m[1]);

      for (int round = 0; round < CLASH_ROUNDS && !(read[0] && read[1]); round++) begin
        for (int k = 0; k < 2; k++) begin
          request(1, wanted[0], 0, 0, id);
          asked.push_back(id);
          asked_lane.push_back(1);
          step();
          if (!read[k]) begin
            request(woken_lane[k], pinned[k], 1, m[k], woken_id[k]);
            attempts[k]++;
          end
          request(2, wanted[1], 0, 0, id);
          asked.push_back(id);
          asked_lane.push_back(2);
          step();
        end
        for (int k = 0; k < 2; k++) begin
          if (!read[k]) begin
            wait_response(woken_id[k]);
            read[k] = kind_of(woken_id[k]) == 2'd1;
            if (read[k] && attempts[k] > WOKEN_ATTEMPTS) begin
              error($sformatf("lane %0d woken read of line %0h hit at attempt %0d, later than %0d", woken_lane[k],
                              pinned[k], attempts[k], WOKEN_ATTEMPTS));
            end
          end
        end
        wait_response(asked[$]);
      end
      for (int k = 0; k < 2; k++) begin
        if (read[k]) begin
          $display("set_clash: bank %0d, lane %0d woken read hit at attempt %0d", bank, woken_lane[k], attempts[k]);
        end else begin
          error($sformatf("lane %0d woken read of line %0h not granted in %0d attempts against retried requests",
                          woken_lane[k], pinned[k], attempts[k]));
        end
      end

      // every request ends
      for (int k = 0; k < 2; k++) begin
        if (!read[k]) begin
          read_pinned(woken_lane[k], pinned[k], m[k]);
        end
      end
      foreach (asked[i]) begin
        if (kind_of(asked[i]) == 2'd2) begin
          wait_wake(mshr_of(asked[i]));
          read_pinned(asked_lane[i], asked_lane[i] == 1 ? wanted[0] : wanted[1], mshr_of(asked[i]));
        end
      end
      fetch(1, wanted[0]);
      fetch(2, wanted[1]);
      quiesce();
    end

    // random rays on four lines of the set, fixed L1 latency
    set_l1(100, 34, 34, 0, 0);
    for (int k = 0; k < 4; k++) begin
      hot_line[k] = line_index(1 + k, 9, 1);
    end
    hot_lines = 4;
    hot_pct = 100;
    launch_pct = 100;
    auto_lanes = 1;
    generating = 1;
    step(3000);
    quiesce();
  endtask

  task automatic test_mshr_pressure();
    int id;
    int ids [16];
    logic [3:0] m [16];
    logic [25:0] line [16];
    int count;

    // fills held: four misses take a bank's four MSHRs, and a fifth is retried
    set_l1(100, 2, 2, 0, 1);
    count = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 4; entry++) begin
        line[count] = line_index(6, 11 + entry, bank);
        request(entry, line[count], 0, 0, ids[count]);
        count++;
      end
      step();
      for (int entry = 0; entry < 4; entry++) begin
        wait_response(ids[count - 4 + entry]);
      end
    end
    for (int i = 0; i < 16; i++) begin
      // lanes on one bank in one cycle collide, so retried ones ask again
      while (kind_of(ids[i]) == 2'd3) begin
        request(i % 4, line[i], 0, 0, ids[i]);
        step();
        wait_response(ids[i]);
      end
      expect_kind(ids[i], 2'd2, "miss with a free MSHR");
      m[i] = mshr_of(ids[i]);
      for (int j = 0; j < i; j++) begin
        if (m[j] == m[i]) begin
          error("two lines share an MSHR");
        end
      end
    end
    step(8);
    if (owed.size() != 16) begin
      error($sformatf("%0d L1 requests outstanding, expected 16", owed.size()));
    end
    for (int bank = 0; bank < 4; bank++) begin
      request(bank, line_index(7, 20, bank), 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd3, "miss with every MSHR of the bank held");
    end

    // fills return in allocation order; each line's ray reads it, and a new miss then
    // finds an MSHR
    set_l1(100, 2, 2, 0, 0);
    for (int i = 0; i < 16; i++) begin
      wait_wake(m[i]);
      read_pinned(i % 4, line[i], m[i]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      fetch(bank, line_index(7, 20, bank));
    end
    quiesce();
  endtask

  task automatic test_invalidate();
    int id;
    set_l1(100, 2, 2, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      fetch(lane, line_index(1, 4, lane));
      fetch(lane, line_index(2, 5, lane));
    end
    quiesce();

    // the BVH changes in the L1, and the request launched with the pulse misses
    image_version = 1;
    pending_invalidate = 1;
    request(0, line_index(1, 4, 0), 0, 0, id);
    step();
    wait_response(id);
    expect_kind(id, 2'd2, "read launched with invalidate");
    wait_wake(mshr_of(id));
    read_pinned(0, line_index(1, 4, 0), mshr_of(id));
    for (int lane = 0; lane < LANES; lane++) begin
      fetch(lane, line_index(1, 4, lane));
      fetch(lane, line_index(2, 5, lane));
      request(lane, line_index(2, 5, lane), 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd1, "read of a line fetched again after invalidate");
    end
    quiesce();
  endtask

  task automatic test_reset();
    int id;
    for (int round = 0; round < 2; round++) begin
      // traffic, with fills still owed at the reset in the second round
      set_l1(75, 2, 30, 2, round == 1);
      hot_line[0] = line_index(1, 0, 0);
      hot_line[1] = line_index(2, 0, 0);
      hot_line[2] = line_index(3, 0, 0);
      hot_pct = 30;
      auto_lanes = 1;
      generating = 1;
      step(1500 + 37 * round);
      if (round == 1 && owed.size() == 0) begin
        error("no fill was owed at the reset");
      end
      rst_n = 1'b0;
      auto_lanes = 0;
      generating = 0;
      step(RESET_CYCLES);
      set_l1(100, 2, 2, 0, 0);

      // a read in the first cycle after reset finds the cache empty
      rst_n = 1'b1;
      request(0, hot_line[0], 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd2, "read in the first cycle after reset");
      wait_wake(mshr_of(id));
      read_pinned(0, hot_line[0], mshr_of(id));
      quiesce();
    end
    set_l1(75, 2, 30, 2, 0);
    auto_lanes = 1;
    generating = 1;
    step(1500);
    quiesce();
  endtask

  task automatic test_random();
    set_l1(70, 2, 40, 2, 0);
    u_l1.random_state = seed * 32'h9e3779b9 + 1;
    hot_line[0] = line_index(0, 0, 0);
    hot_line[1] = line_index(1, 0, 0);
    hot_line[2] = line_index(2, 0, 0);
    hot_pct = 30;
    auto_lanes = 1;
    generating = 1;
    step(6000);
    quiesce();
  endtask

  // march c- through the bist ports, one operation a cycle and ten a word, on the depth
  // of the deepest macro
  localparam int BIST_DEPTH = 64;

  task automatic bist_operation(input bit write, input int address, input bit data);
    bist_cmd_valid = 1'b1;
    bist_cmd_write = write;
    bist_cmd_addr = 7'(address);
    bist_cmd_data = data;
    step();
  endtask

  // A cycle between two elements carries no operation. Its other fields would write the
  // opposite of what every word holds, so a macro that acts on them fails the next read.
  task automatic bist_gap(input bit held);
    bist_cmd_valid = 1'b0;
    bist_cmd_write = 1'b1;
    bist_cmd_addr = 7'(random_below(32));
    bist_cmd_data = ~held;
    step();
  endtask

  task automatic run_bist(output logic [11:0] result);
    // every valid bit, MSHR and pin is cleared while bist_mode is high
    filled.delete();
    for (int m = 0; m < MSHRS; m++) begin
      mshr_held[m] = 0;
      mshr_woke[m] = 0;
      mshr_count[m] = 0;
    end

    bist_mode = 1'b1;
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;

    // up w0
    for (int address = 0; address < BIST_DEPTH; address++) begin
      bist_operation(1, address, 0);
      if (address == 4 && bist_fail !== '0) begin
        error($sformatf("bist_fail %h after bist_clear", bist_fail));
      end
    end
    bist_gap(0);

    // up r0 w1, with lane requests in the middle, which the banks must not take
    for (int address = 0; address < BIST_DEPTH; address++) begin
      if (address == 20) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int id;
          request(lane, line_index(1, 6, lane), 0, 0, id);
          rec_expect[id % RECORDS] = 2'd3;
        end
      end
      bist_operation(0, address, 0);
      bist_operation(1, address, 1);
    end
    bist_gap(1);

    // up r1 w0
    for (int address = 0; address < BIST_DEPTH; address++) begin
      bist_operation(0, address, 1);
      bist_operation(1, address, 0);
    end
    bist_gap(0);

    // down r0 w1
    for (int address = BIST_DEPTH - 1; address >= 0; address--) begin
      bist_operation(0, address, 0);
      bist_operation(1, address, 1);
    end
    bist_gap(1);

    // down r1 w0
    for (int address = BIST_DEPTH - 1; address >= 0; address--) begin
      bist_operation(0, address, 1);
      bist_operation(1, address, 0);
    end
    bist_gap(0);

    // up r0
    for (int address = 0; address < BIST_DEPTH; address++) begin
      bist_operation(0, address, 0);
    end
    bist_cmd_valid = 1'b0;
    bist_cmd_write = 1'b0;
    bist_cmd_addr = '0;
    bist_cmd_data = 1'b0;

    // the controller samples the flags eight cycles after the last operation
    step(8);
    result = bist_fail;
    if (busy !== 1'b0) begin
      error("busy is high at the end of the BIST");
    end
    bist_mode = 1'b0;
  endtask

  // lines in both ways of set 6 of every bank
  task automatic fill_set_six();
    for (int bank = 0; bank < BANKS; bank++) begin
      fetch(bank, line_index(1, 6, bank));
      fetch(bank, line_index(2, 6, bank));
    end
    quiesce();
  endtask

  task automatic test_bist();
    int id;
    logic [11:0] result;
    logic [25:0] pinned_line;
    logic [3:0] pinned_mshr;
    logic [3:0] m;

    // cached lines, and one line pinned for a ray that has not read it
    set_l1(100, 2, 2, 0, 0);
    fill_set_six();
    pinned_line = line_index(3, 8, 1);
    first_miss(0, pinned_line, pinned_mshr);
    wait_wake(pinned_mshr);
    step(4);

    run_bist(result);
    if (result !== '0) begin
      error($sformatf("BIST of fault-free macros: bist_fail %h", result));
    end

    // a read launched at the edge that first samples bist_mode low misses, and so does
    // every line that was cached or pinned before
    request(0, line_index(1, 6, 0), 0, 0, id);
    step();
    wait_response(id);
    expect_kind(id, 2'd2, "read launched as bist_mode falls");
    wait_wake(mshr_of(id));
    read_pinned(0, line_index(1, 6, 0), mshr_of(id));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 1; tag <= 2; tag++) begin
        if (bank != 0 || tag != 1) begin
          first_miss(bank, line_index(tag, 6, bank), m);
          wait_wake(m);
          read_pinned(bank, line_index(tag, 6, bank), m);
        end
      end
    end
    first_miss(2, pinned_line, m);
    wait_wake(m);
    read_pinned(2, pinned_line, m);
    quiesce();

    // traffic after the BIST
    set_l1(80, 2, 20, 2, 0);
    hot_pct = 0;
    auto_lanes = 1;
    generating = 1;
    step(1500);
    quiesce();

    // test_mode with traffic stopped: the collars' commands, whatever they are, write no
    // macro, so every cached line survives. scan_en stays low, because once the chains
    // are stitched it would shift every flop.
    set_l1(100, 2, 2, 0, 0);
    fill_set_six();
    test_mode = 1'b1;
    for (int i = 0; i < 300; i++) begin
      bist_cmd_valid = 1'(random_below(2));
      bist_cmd_write = 1'(random_below(2));
      bist_cmd_addr = 7'(random_below(BIST_DEPTH));
      bist_cmd_data = 1'(random_below(2));
      bist_clear = 1'(random_below(2));
      step();
    end
    test_mode = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_write = 1'b0;
    bist_cmd_addr = '0;
    bist_cmd_data = 1'b0;
    bist_clear = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 1; tag <= 2; tag++) begin
        request(bank, line_index(tag, 6, bank), 0, 0, id);
        step();
        wait_response(id);
        expect_kind(id, 2'd1, "line cached before test_mode");
      end
    end
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // +mem_fault=TEXT sticks bit 0 of word 0 at one in every macro whose instance path
  // contains TEXT, and only their flags may rise
  task automatic test_bist_fault();
    string fault;
    string names [3];
    logic [11:0] expected;
    logic [11:0] result;

    names[0] = "u_tag_mem";
    names[1] = "u_data_lo_mem";
    names[2] = "u_data_hi_mem";
    expected = '0;
    if (!$value$plusargs("mem_fault=%s", fault)) begin
      error("the bist_fault case needs +mem_fault");
      return;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int macro = 0; macro < 3; macro++) begin
        if (contains($sformatf("rtu_node_cache_tb.dut.u_bank%0d.%s.u_macro", bank, names[macro]), fault)) begin
          expected[3 * bank + macro] = 1'b1;
        end
      end
    end
    if (expected == '0) begin
      error($sformatf("+mem_fault=%s names no macro of the node cache", fault));
      return;
    end

    // the second run must clear the first run's flags before it fails again
    set_l1(100, 2, 2, 0, 0);
    fill_set_six();
    for (int run = 0; run < 2; run++) begin
      run_bist(result);
      if (result !== expected) begin
        error($sformatf("BIST with +mem_fault=%s: bist_fail %h, expected %h", fault, result, expected));
      end
      step(4);
      if (bist_fail !== expected) begin
        error($sformatf("bist_fail %h after bist_mode fell, expected %h held", bist_fail, expected));
      end
    end

    // the stuck bit lies in set 0, so set 6 works as before
    fill_set_six();
    for (int bank = 0; bank < BANKS; bank++) begin
      int id;
      request(bank, line_index(1, 6, bank), 0, 0, id);
      step();
      wait_response(id);
      expect_kind(id, 2'd1, "line of set 6 after a BIST with a fault");
    end
  endtask

  function automatic void final_checks();
    foreach (allocated_lines[index]) begin
      if (!requested_lines.exists(index) || requested_lines[index] != allocated_lines[index]) begin
        error($sformatf("line %0h: %0d allocations but %0d L1 requests", index, allocated_lines[index],
                        requested_lines.exists(index) ? requested_lines[index] : 0));
      end
    end
    foreach (requested_lines[index]) begin
      if (!allocated_lines.exists(index)) begin
        error($sformatf("line %0h requested from the L1 with no miss notice", index));
      end
    end
    // allocations that a reset dropped are not counted
    if (epoch_wakes != epoch_allocations) begin
      error($sformatf("%0d wakes for %0d allocated MSHRs since the last reset", epoch_wakes, epoch_allocations));
    end
  endfunction

  // a hung run fails instead of timing out silently
  initial begin
    #(period_ns * 200000.0);
    error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "latency": test_latency();
      "collide": test_collide();
      "join": test_join();
      "hot_set": test_hot_set();
      "woken_retry": test_woken_retry();
      "set_clash": test_set_clash();
      "mshr_pressure": test_mshr_pressure();
      "invalidate": test_invalidate();
      "reset": test_reset();
      "random": test_random();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = seed * 32'h2545f491 + 7;
    clear_state();
    rst_n = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    step(2);

    run_test(test_name);
    quiesce();

    // a second test after a core reset, so that one run can hold two
    if ($value$plusargs("then=%s", then_name)) begin
      rst_n = 1'b0;
      step(RESET_CYCLES);
      clear_state();
      rst_n = 1'b1;
      step(2);
      run_test(then_name);
      quiesce();
      test_name = {test_name, " then ", then_name};
    end
    final_checks();

    $display("test %s: %0d requests, %0d hits, %0d misses (%0d joins), %0d retries (%0d woken), %0d wakes, %0d fills, %0d nodes done",
             test_name, requests, hits, misses, joins, retries, woken_retries, wakes, fills, nodes_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
