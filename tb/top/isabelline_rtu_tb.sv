module isabelline_rtu_tb;

  // register map (Interface, Registers)
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ROOT = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] BIST_FAIL = 12'h010;
  localparam logic [11:0] ERROR = 12'h014;
  localparam logic [11:0] DROP_COUNT = 12'h018;
  localparam logic [11:0] RAYS_DONE = 12'h020;
  localparam logic [11:0] NODE_FETCHES = 12'h024;
  localparam logic [11:0] L1_REQUESTS = 12'h028;
  localparam logic [11:0] CYCLES_BUSY = 12'h02c;
  localparam logic [11:0] NODE_HITS = 12'h030;
  localparam logic [11:0] UNMAPPED = 12'h0f0;

  localparam logic [31:0] BIST_START = 32'h1;
  localparam logic [31:0] INVALIDATE = 32'h2;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h4;
  localparam logic [31:0] IDLE = 32'h01;
  localparam logic [31:0] BIST_BUSY = 32'h02;
  localparam logic [31:0] BIST_DONE = 32'h04;
  localparam logic [31:0] BIST_REFUSED = 32'h08;
  localparam logic [31:0] INVALIDATE_DONE = 32'h10;
  localparam logic [31:0] INVALIDATE_REFUSED = 32'h20;
  localparam logic [31:0] STICKY = 32'h3c;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int NODE_HIT_CYCLES = 7;
  localparam int GROUPS_MAX = 256;
  localparam int TILE_RAYS = 256;

  // ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic ray_valid;
  logic ray_ready;
  logic [263:0] ray_data;
  logic leaf_valid;
  logic leaf_ready;
  logic [63:0] leaf_data;
  logic dist_valid;
  logic [39:0] dist_data;
  logic l1_req_valid;
  logic l1_req_ready;
  logic [31:0] l1_req_addr;
  logic l1_fill_valid;
  logic [255:0] l1_fill_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [101:0] scan_in;
  logic [101:0] scan_out;

  // bench wiring
  logic axi_edge;
  logic record_valid;
  logic [7:0] record_tag;
  logic [31:0] record_distance;
  logic [255:0] tag_busy;
  int unsigned core_reset_epoch;
  logic reset_quiet;
  bit junk_mode = 0;

  real period_ns = 1.25;
  string test = "directed";
  string then_test;
  string case_root_directory = "tests/cases";
  int unsigned seed = 1;
  int unsigned misses = 0;
  longint unsigned cycle = 0;

  // the case in use
  string case_name;
  int unsigned case_root;
  int unsigned case_rays;
  int unsigned case_records;
  int unsigned case_visits;
  int unsigned case_image_base;
  int unsigned case_image_lines;
  int unsigned case_groups;
  logic [63:0] group_line [GROUPS_MAX];
  logic [31:0] ray_visits [16384];

  // counts since the counters were last cleared
  int unsigned rays_at_clear;
  int unsigned requests_at_clear;
  int unsigned drops_at_clear;
  int unsigned drops_since_error_clear;

  isabelline_rtu dut (
    .clk,
    .axi_clk,
    .rst_n,
    .axi_rst_n,
    .ray_valid,
    .ray_ready,
    .ray_data,
    .leaf_valid,
    .leaf_ready,
    .leaf_data,
    .dist_valid,
    .dist_data,
    .l1_req_valid,
    .l1_req_ready,
    .l1_req_addr,
    .l1_fill_valid,
    .l1_fill_data,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_awaddr,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_araddr,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  rtu_tb_shader u_shader (
    .clk,
    .rst_n,
    .ray_valid,
    .ray_ready,
    .ray_data,
    .leaf_valid,
    .leaf_ready,
    .leaf_data,
    .dist_valid,
    .dist_data,
    .record_valid,
    .record_tag,
    .record_distance,
    .tag_busy
  );

  rtu_tb_primitive u_primitive (
    .clk,
    .rst_n,
    .junk_enable(junk_mode && reset_quiet),
    .record_valid,
    .record_tag,
    .record_distance,
    .tag_busy,
    .dist_valid,
    .dist_data
  );

  rtu_tb_l1 u_l1 (
    .clk,
    .rst_n,
    .junk_enable(junk_mode && reset_quiet),
    .l1_req_valid,
    .l1_req_ready,
    .l1_req_addr,
    .l1_fill_valid,
    .l1_fill_data
  );

  rtu_tb_axi_master u_axi (
    .axi_clk,
    .axi_rst_n,
    .core_reset_epoch,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_awaddr,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_araddr,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp
  );

  rtu_tb_monitor u_monitor (
    .clk,
    .rst_n,
    .axi_edge,
    .ray_ready,
    .leaf_valid,
    .leaf_ready,
    .leaf_data,
    .l1_req_valid,
    .l1_req_ready,
    .l1_req_addr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_arvalid,
    .s_axi_arready,
    .dist_valid,
    .core_reset_epoch,
    .reset_quiet
  );

  // axi_clk rises with every other rising edge of clk
  initial begin
    clk = 0;
    axi_clk = 0;
    axi_edge = 1;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
      axi_edge = !axi_clk;
    end
  end

  always @(posedge clk)
    cycle++;

  // spells of ray_ready low, which time the BIST at the port
  longint unsigned ready_fall = 0;
  int unsigned ready_low_cycles = 0;
  int unsigned ready_spells = 0;
  logic ready_before = 0;

  always @(posedge clk) begin
    if (ready_before && !ray_ready)
      ready_fall = cycle;
    if (!ready_before && ray_ready && ready_fall != 0) begin
      ready_low_cycles = 32'(cycle - ready_fall);
      ready_spells++;
    end
    ready_before = ray_ready;
  end

  initial begin
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  end

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40)
      $display("miss: %s at %0t", text, $time);
  endfunction

  int unsigned random_state = 32'h1b873593;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic int unsigned all_misses();
    return misses + u_shader.misses + u_primitive.misses + u_l1.misses + u_axi.misses
         + u_monitor.misses;
  endfunction

  task automatic finish();
    int unsigned total;

    repeat (4) @(posedge clk);
    total = all_misses();
    $display("misses %0d (bench %0d, shader %0d, primitive %0d, l1 %0d, axi %0d, ports %0d)",
             total, misses, u_shader.misses, u_primitive.misses, u_l1.misses, u_axi.misses,
             u_monitor.misses);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic clocks(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // resets

  task automatic core_reset_low(input int unsigned count);
    @(posedge clk);
    rst_n <= 0;
    repeat (count) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic axi_reset_low(input int unsigned count);
    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (count) @(posedge axi_clk);
    axi_rst_n <= 1;
    @(posedge axi_clk);
  endtask

  task automatic both_resets_low();
    fork
      core_reset_low(CORE_RESET_CYCLES);
      axi_reset_low(AXI_RESET_CYCLES);
    join
  endtask

  // the bench models forget what the tile forgets
  function automatic void core_reset_seen();
    rays_at_clear = u_shader.retired;
    requests_at_clear = u_l1.requests;
    drops_at_clear = u_primitive.injected;
    drops_since_error_clear = 0;
  endfunction

  // registers

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;

    u_axi.write(address, data, response, completed);
    if (!completed)
      miss($sformatf("write of 0x%03h did not complete", address));
    else if (response !== OKAY)
      miss($sformatf("write of 0x%03h answered %0d", address, response));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;

    u_axi.read(address, data, response, completed);
    if (!completed)
      miss($sformatf("read of 0x%03h did not complete", address));
    else if (response !== OKAY)
      miss($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] data;

    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      miss($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  task automatic expect_reset_values();
    register_expect(CTRL, 32'h1, 0, "CTRL after reset");
    register_expect(ROOT, 32'h03ff_ffff, 0, "ROOT after reset");
    register_expect(STATUS, 32'h3f, IDLE, "STATUS after reset");
    register_expect(BIST_FAIL, 32'h0fff_ffff, 0, "BIST_FAIL after reset");
    register_expect(ERROR, 32'h1, 0, "ERROR after reset");
    register_expect(DROP_COUNT, '1, 0, "DROP_COUNT after reset");
    register_expect(RAYS_DONE, '1, 0, "RAYS_DONE after reset");
    register_expect(NODE_FETCHES, '1, 0, "NODE_FETCHES after reset");
    register_expect(L1_REQUESTS, '1, 0, "L1_REQUESTS after reset");
    register_expect(NODE_HITS, '1, 0, "NODE_HITS after reset");
  endtask

  task automatic configure();
    register_write(ROOT, case_root);
    register_write(CTRL, 1);
  endtask

  task automatic clear_counters();
    register_write(COMMAND, CLEAR_COUNTERS);
    rays_at_clear = u_shader.retired;
    requests_at_clear = u_l1.requests;
    drops_at_clear = u_primitive.injected;
  endtask

  // counters against what the bench counted at the ports
  task automatic check_counters(input string when);
    longint unsigned limit;

    limit = cycle + 1000;
    while (u_l1.queue_count > 0 && cycle < limit)
      @(posedge clk);
    clocks(16);
    register_expect(RAYS_DONE, '1, u_shader.retired - rays_at_clear, {"RAYS_DONE ", when});
    register_expect(L1_REQUESTS, '1, u_l1.requests - requests_at_clear, {"L1_REQUESTS ", when});
    register_expect(DROP_COUNT, '1, u_primitive.injected - drops_at_clear, {"DROP_COUNT ", when});
    register_expect(ERROR, 32'h1, (drops_since_error_clear > 0) ? 1 : 0, {"ERROR ", when});
    register_expect(STATUS, IDLE | BIST_BUSY, IDLE, {"STATUS ", when});
  endtask

  // the environment's latencies and back-pressure
  function automatic void environment(input string kind);
    if (kind == "fast") begin
      u_l1.latency_min = 20;
      u_l1.latency_max = 40;
      u_l1.beat_gap_max = 0;
      u_l1.ready_pct = 100;
      u_primitive.delay_min = 4;
      u_primitive.delay_max = 16;
      u_shader.gap_max = 0;
      u_shader.leaf_ready_pct = 100;
      u_axi.delay_max = 1;
    end else if (kind == "harsh") begin
      u_l1.latency_min = 0;
      u_l1.latency_max = 120;
      u_l1.beat_gap_max = 6;
      u_l1.ready_pct = 50;
      u_primitive.delay_min = 0;
      u_primitive.delay_max = 60;
      u_shader.gap_max = 8;
      u_shader.leaf_ready_pct = 40;
      u_axi.delay_max = 4;
    end else begin
      u_l1.latency_min = 0;
      u_l1.latency_max = 40;
      u_l1.beat_gap_max = 2;
      u_l1.ready_pct = 80;
      u_primitive.delay_min = 0;
      u_primitive.delay_max = 20;
      u_shader.gap_max = 3;
      u_shader.leaf_ready_pct = 80;
      u_axi.delay_max = 2;
    end
  endfunction

  // cases

  // a case directory as the reference model writes it (Reference model)
  task automatic load_case(input string name);
    logic [31:0] totals [10];
    string directory;

    directory = {case_root_directory, "/", name};
    case_name = name;
    for (int index = 0; index < 10; index++)
      totals[index] = 32'hd7d7_d7d7;
    $readmemh({directory, "/totals.hex"}, totals);
    if (totals[6] == 32'hd7d7_d7d7 || totals[3] == 0) begin
      miss($sformatf("case %s has no totals", name));
      return;
    end
    case_image_base = totals[0];
    case_image_lines = totals[1];
    case_root = totals[2];
    case_rays = totals[3];
    case_records = totals[4];
    case_visits = totals[6];
    case_groups = (totals[9] == 32'hd7d7_d7d7) ? 0 : totals[9];
    if (case_groups > GROUPS_MAX) begin
      miss($sformatf("case %s has %0d ray groups, the bench takes %0d", name, case_groups, GROUPS_MAX));
      case_groups = 0;
    end
    if (case_groups > 0) begin
      for (int group = 0; group < case_groups; group++)
        group_line[group] = {2{32'hd7d7_d7d7}};
      $readmemh({directory, "/groups.hex"}, group_line, 0, case_groups - 1);
    end
    $readmemh({directory, "/visits.hex"}, ray_visits, 0, case_rays - 1);
    u_l1.load({directory, "/nodes.hex"}, case_image_base, case_image_lines);
    u_shader.load(directory, case_rays, case_records);
  endtask

  // rays first to first + count - 1, until every one has ended and every distance is back
  task automatic run_rays(input int unsigned first, input int unsigned count, input bit report = 1);
    int unsigned retired_before;
    longint unsigned limit;

    retired_before = u_shader.retired;
    u_shader.offer(first, count);
    limit = cycle + 4000 + 400 * longint'(count)
          + 100 * longint'(u_shader.ray_first[first + count - 1] + u_shader.ray_records[first + count - 1]
                           - u_shader.ray_first[first]);
    // a ray held past its tag's retire is reported at once and ends the wait
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit && !u_shader.release_late)
      @(posedge clk);
    if (u_shader.release_late)
      miss($sformatf("%s rays %0d to %0d: the dispatch held a ray after its tag retired", case_name,
                     first, first + count - 1));
    else if (cycle >= limit)
      miss($sformatf("%s rays %0d to %0d: %0d of %0d ended before the time limit", case_name,
                     first, first + count - 1, u_shader.retired - retired_before, count));
    else if (report)
      $display("%s: rays %0d to %0d ended by cycle %0d", case_name, first, first + count - 1, cycle);
  endtask

  // every ray, group by group with ROOT set to each group's root on an idle tile
  task automatic run_groups();
    int unsigned first;
    int unsigned count;

    if (case_groups == 0) begin
      run_rays(0, case_rays);
      return;
    end
    first = 0;
    for (int group = 0; group < case_groups; group++) begin
      count = group_line[group][31:0];
      if (group_line[group] == {2{32'hd7d7_d7d7}} || first + count > case_rays) begin
        miss($sformatf("%s: ray group %0d unreadable", case_name, group));
        return;
      end
      register_write(ROOT, group_line[group][63:32]);
      run_rays(first, count, 0);
      first += count;
    end
    if (first != case_rays)
      miss($sformatf("%s: the ray groups hold %0d of %0d rays", case_name, first, case_rays));
    $display("%s: %0d rays in %0d groups ended by cycle %0d", case_name, first, case_groups, cycle);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure();
    run_groups();
    check_counters({"after case ", name});
  endtask

  // the driver invalidates the node cache after it changes the tree
  task automatic invalidate();
    logic [31:0] status;
    int unsigned polls;

    register_write(COMMAND, INVALIDATE);
    polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
    end while ((status & (INVALIDATE_DONE | INVALIDATE_REFUSED)) == 0 && polls < 50);
    if ((status & (INVALIDATE_REFUSED)) != 0)
      miss("INVALIDATE refused on an idle tile");
    else if ((status & (INVALIDATE_DONE)) == 0)
      miss("INVALIDATE_DONE never set");
    register_write(STATUS, INVALIDATE_DONE);
    register_expect(STATUS, STICKY, 0, "STATUS after INVALIDATE_DONE cleared");
  endtask

  task automatic next_case(input string name);
    load_case(name);
    invalidate();
    configure();
    run_groups();
    check_counters({"after case ", name});
  endtask

  // start after both resets
  task automatic bring_up();
    both_resets_low();
    core_reset_seen();
    expect_reset_values();
  endtask

  // tests

  task automatic test_directed();
    environment("normal");
    bring_up();
    run_case("directed");
    next_case("parallel");
    next_case("extreme");
    next_case("boxes");

    // distances on consecutive cycles, which the lane compares before they reach its memory
    u_primitive.delay_min = 0;
    u_primitive.delay_max = 1;
    u_shader.leaf_ready_pct = 100;
    next_case("nearest");
  endtask

  // Each lane's rays park on one line in a bank of their own, with the L1 slow enough for
  // every ray to join before the fill, and the wake makes them ready together. Each ray
  // starts at its own root, so that it sends no request before it parks, and the last grant
  // of each lane before the wake is its last ray (Lane, Scheduler and request launch). The
  // first rays of the case are run, 64 or fewer for each lane.
  task automatic woken_together(input int unsigned rays);
    int unsigned taken_before;
    longint unsigned limit;

    load_case("wake");
    invalidate();
    register_write(CTRL, 1);
    u_axi.delay_max = 0;
    u_l1.latency_min = 20 * rays + 1000;
    u_l1.latency_max = 20 * rays + 1000;
    u_shader.woken_rays(0, rays);
    for (int group = 0; group < rays; group++) begin
      register_write(ROOT, group_line[group][63:32]);
      taken_before = u_shader.taken;
      u_shader.offer(group, 1);
      limit = cycle + 1000;
      while (u_shader.taken == taken_before && cycle < limit)
        @(posedge clk);
    end
    $display("wake: the last ray was taken at cycle %0d, %0d fills so far", cycle, u_l1.fills);
    limit = cycle + 20000;
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      miss($sformatf("wake: %0d of %0d rays in flight after the time limit", u_shader.in_flight, rays));
    u_shader.woken_rays(0, 0);
    $display("wake: after a ray finished, its lane sent at most %0d more leaf than end-of-ray records before its own",
             u_shader.most_leaf_excess);
    check_counters("after case wake");
  endtask

  // One ray walks the two trees of the backtrack case with the same node tests, and in the
  // second its last climb passes through one node more (Reference model). Each copy of the
  // ray runs alone with every line in the node cache, and copy n of both trees goes to the
  // same lane, since the lanes take rays round robin and the copies are four rays apart
  // (Interface, Ray port). A climbed level fetches a node, so it costs at least the seven
  // cycles of a hit (Specification, Data flow).
  task automatic backtrack_cost();
    longint unsigned ray_cycles [2][4];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int unsigned misses_before;
    int unsigned requests_before;
    int unsigned retired_before;
    int unsigned ray;
    int cost;
    int cost_low;
    int cost_high;
    bit measured;

    environment("fast");
    u_primitive.delay_min = 4;
    u_primitive.delay_max = 4;
    u_axi.delay_max = 0;
    misses_before = all_misses();
    load_case("backtrack");
    measured = all_misses() == misses_before && case_groups == 2 && case_rays == 8
            && group_line[0][31:0] == 4 && group_line[1][31:0] == 4;
    if (!measured) begin
      miss("backtrack: the case does not hold two trees of four rays each");
      return;
    end
    for (int copy = 0; copy < 4; copy++)
      if (ray_visits[4 + copy] != ray_visits[copy] + 1) begin
        miss($sformatf("backtrack: ray %0d has %0d node visits, ray %0d %0d, not one more", 4 + copy,
                       ray_visits[4 + copy], copy, ray_visits[copy]));
        measured = 0;
      end
    if (!measured)
      return;

    // warm the node cache
    invalidate();
    configure();
    run_groups();

    for (int tree = 0; tree < 2; tree++) begin
      register_write(ROOT, group_line[tree][63:32]);
      for (int copy = 0; copy < 4; copy++) begin
        ray = 4 * tree + copy;
        misses_before = all_misses();
        requests_before = u_l1.requests;
        retired_before = u_shader.retired;
        register_read(NODE_HITS, hits_before);
        run_rays(ray, 1, 0);
        register_read(NODE_HITS, hits_after);
        ray_cycles[tree][copy] = u_shader.last_end_cycle - u_shader.first_take_cycle;
        if (all_misses() != misses_before || u_shader.retired != retired_before + 1
            || u_shader.first_take_cycle == 0 || u_shader.last_end_cycle <= u_shader.first_take_cycle) begin
          miss($sformatf("backtrack: ray %0d was not timed", ray));
          measured = 0;
        end
        if (u_l1.requests != requests_before) begin
          miss($sformatf("backtrack: ray %0d sent %0d L1 requests with every line cached", ray,
                         u_l1.requests - requests_before));
          measured = 0;
        end
        if (hits_after - hits_before != ray_visits[ray]) begin
          miss($sformatf("backtrack: NODE_HITS rose by %0d for ray %0d, the case has %0d node visits", hits_after
                         - hits_before, ray, ray_visits[ray]));
          measured = 0;
        end
      end
    end

    cost_low = 0;
    cost_high = 0;
    for (int copy = 0; copy < 4 && measured; copy++) begin
      cost = int'(ray_cycles[1][copy]) - int'(ray_cycles[0][copy]);
      $display("backtrack: copy %0d, %0d cycles with the side node under a popped slot, %0d with it on the last climb",
               copy, ray_cycles[0][copy], ray_cycles[1][copy]);
      if (cost < NODE_HIT_CYCLES)
        miss($sformatf("backtrack: copy %0d, one more climbed level cost %0d cycles, less than a node fetch",
                       copy, cost));
      if (copy == 0 || cost < cost_low)
        cost_low = cost;
      if (copy == 0 || cost > cost_high)
        cost_high = cost;
    end
    if (!measured) begin
      miss("backtrack: the cost of a climbed level was not measured");
      return;
    end
    $display("backtrack: one level of backtracking costs %0d to %0d cycles over the four lanes", cost_low,
             cost_high);
    $display("FIGURE backtrack_level_cycles %0d", cost_high);
    check_counters("after the backtrack case");
  endtask

  task automatic test_backtrack();
    bring_up();
    backtrack_cost();
  endtask

  task automatic test_overflow();
    environment("normal");
    bring_up();
    run_case("overflow");
    next_case("climb");

    // a ray whose tag was in flight leaves the dispatch register in the cycles after the
    // tag retires (Top level, Ray dispatch)
    u_shader.gap_max = 0;
    u_shader.dispatch_bound = 8;
    next_case("tags");
    u_shader.dispatch_bound = 0;
    $display("tags: the ray after a held one was taken at most %0d cycles after the tag retired",
             u_shader.longest_release);

    // the last grant in the last group of slots and in the third
    woken_together(256);
    woken_together(80);
    backtrack_cost();
  endtask

  // NODE_HITS read at an axi_clk edge with the master's delays off, so that two such reads
  // sample the counter the same number of cycles after they start
  task automatic sample_hits(output logic [31:0] hits, output longint unsigned start,
                             output int unsigned requests, output int unsigned duration);
    @(posedge axi_clk);
    start = cycle;
    requests = u_l1.requests;
    register_read(NODE_HITS, hits);
    duration = 32'(cycle - start);
  endtask

  // The sustained rate is taken from the take of the 256th ray, when the shader core has
  // filled every ray slot of the tile once, to the take of the last ray, after which the
  // tile drains. The shader core gives each ray the tag that has been free longest, as it
  // does to keep the tile full, and the hit rate is taken over the same window.
  task automatic test_workload();
    logic [31:0] fetches;
    logic [31:0] busy;
    logic [31:0] hits;
    logic [31:0] hits_open;
    logic [31:0] hits_close;
    longint unsigned clear_cycle;
    longint unsigned run_cycles;
    longint unsigned open_cycle;
    longint unsigned close_cycle;
    int unsigned requests_open;
    int unsigned requests_close;
    int unsigned open_duration;
    int unsigned close_duration;
    int unsigned window_cycles;
    int unsigned window_visits;
    int unsigned window_requests;
    int unsigned taken_before;

    environment("fast");
    u_axi.delay_max = 0;
    u_shader.free_tags = 1;
    bring_up();
    load_case("workload");
    configure();
    clear_counters();
    clear_cycle = cycle;
    taken_before = u_shader.taken;
    fork
      run_rays(0, case_rays);
      begin
        while (u_shader.taken - taken_before < TILE_RAYS)
          @(posedge clk);
        sample_hits(hits_open, open_cycle, requests_open, open_duration);
        while (u_shader.taken - taken_before < case_rays)
          @(posedge clk);
        sample_hits(hits_close, close_cycle, requests_close, close_duration);
      end
    join
    run_cycles = u_shader.last_end_cycle - u_shader.first_take_cycle;
    check_counters("after the workload");
    register_read(NODE_FETCHES, fetches);
    register_read(CYCLES_BUSY, busy);
    register_read(NODE_HITS, hits);
    if (hits != case_visits)
      miss($sformatf("NODE_HITS %0d, the case has %0d node visits", hits, case_visits));
    if (fetches < case_visits)
      miss($sformatf("NODE_FETCHES %0d is below the case's %0d node visits", fetches, case_visits));
    if (longint'(busy) + 4 < run_cycles || longint'(busy) > cycle - clear_cycle)
      miss($sformatf("CYCLES_BUSY %0d outside %0d to %0d", busy, run_cycles - 4, cycle - clear_cycle));
    if (open_duration != close_duration)
      miss($sformatf("the window's NODE_HITS reads took %0d and %0d cycles", open_duration, close_duration));
    if (case_rays < 2 * TILE_RAYS || close_cycle <= open_cycle)
      miss($sformatf("the workload of %0d rays has no window after the first %0d", case_rays, TILE_RAYS));
    window_cycles = 32'(close_cycle - open_cycle);
    window_visits = hits_close - hits_open;
    window_requests = requests_close - requests_open;
    $display("workload: %0d rays, %0d node visits, %0d cycles, %0d L1 requests, %0d node fetches, at most %0d fills outstanding",
             case_rays, case_visits, run_cycles, u_l1.requests - requests_at_clear, fetches,
             u_l1.most_outstanding);
    $display("workload: window from %0d rays taken to all %0d, %0d node visits, %0d cycles, %0d L1 requests",
             TILE_RAYS, case_rays, window_visits, window_cycles, window_requests);
    $display("FIGURE node_visits_per_cycle %0.3f", real'(window_visits) / real'(window_cycles));
    $display("FIGURE hit_rate_pct %0.2f", 100.0 * (1.0 - real'(window_requests) / real'(window_visits)));
    $display("FIGURE run_node_visits_per_cycle %0.3f", real'(case_visits) / real'(run_cycles));
    $display("FIGURE run_hit_rate_pct %0.2f",
             100.0 * (1.0 - real'(u_l1.requests - requests_at_clear) / real'(case_visits)));
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE cycles %0d", run_cycles);
  endtask

  // With the L1 stalled, more lines miss than there are MSHRs, and the rays on the other
  // lines are retried. Each entry of a lane's node buffer then takes a request every ten
  // cycles, eight held and two for the pick and the launch (Lane, Sizing and Scheduler and
  // request launch), so the four lanes launch 2.4 requests a cycle.
  task automatic stalled_requests();
    logic [31:0] fetches_before;
    logic [31:0] fetches_after;
    longint unsigned read_start;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned read_end;
    longint unsigned limit;
    int unsigned warm_rays;
    real rate_low;
    real rate_high;

    load_case("spread");
    invalidate();
    configure();
    environment("fast");
    warm_rays = group_line[0][31:0];
    run_rays(0, warm_rays);
    u_l1.ready_pct = 0;
    clocks(4);
    u_shader.offer(warm_rays, case_rays - warm_rays);
    limit = cycle + 4000;
    while ((u_shader.next_ray < u_shader.end_ray || ray_valid) && cycle < limit)
      @(posedge clk);

    // the last rays taken still test three nodes each before their first retry
    clocks(1000);

    // the counter is sampled somewhere inside each read, so the window lies between these
    read_start = cycle;
    register_read(NODE_FETCHES, fetches_before);
    window_start = cycle;
    clocks(800);
    window_end = cycle;
    register_read(NODE_FETCHES, fetches_after);
    read_end = cycle;
    rate_low = real'(fetches_after - fetches_before) / real'(read_end - read_start);
    rate_high = real'(fetches_after - fetches_before) / real'(window_end - window_start);
    $display("stall: %0d node requests in %0d to %0d cycles, %0.3f to %0.3f a cycle, with %0d rays in flight",
             fetches_after - fetches_before, window_end - window_start, read_end - read_start,
             rate_low, rate_high, u_shader.in_flight);
    if (u_shader.in_flight != case_rays - warm_rays)
      miss($sformatf("stall: %0d of %0d rays in flight", u_shader.in_flight, case_rays - warm_rays));
    if (rate_high < 0.95 * 2.4)
      miss($sformatf("stall: the lanes launched at most %0.3f node requests a cycle, fewer than 95%% of 2.4",
                     rate_high));
    u_l1.ready_pct = 100;
    limit = cycle + 20000;
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      miss("stall: the rays did not end after the L1 took requests again");
    check_counters("after the stall");
  endtask

  // With the leaf port held, the first rays' records take every leaf group of each lane.
  // The other rays of the first group walk a chain of nodes without leaf children, which
  // need no group (Lane, Node test feed), so every node visit of the group still takes place.
  // In each later group the rays of one lane walk the chain alone, with every node cached,
  // and the lane must test them at the node test's sustained rate, one node every 3.2
  // cycles (Node test, Latency and throughput), less 5%.
  task automatic held_leaf_port();
    logic [31:0] hits;
    logic [31:0] hits_open;
    logic [31:0] hits_close;
    longint unsigned open_cycle;
    longint unsigned close_cycle;
    longint unsigned limit;
    int unsigned requests;
    int unsigned duration;
    int unsigned visits;
    int unsigned first;
    real rate;

    load_case("held");
    invalidate();
    configure();
    environment("normal");
    clear_counters();
    first = group_line[0][31:0];
    visits = 0;
    for (int ray = 0; ray < first; ray++)
      visits += ray_visits[ray];
    u_shader.leaf_hold = 1;
    u_shader.offer(0, first);
    limit = cycle + 4000;
    while ((u_shader.next_ray < u_shader.end_ray || ray_valid) && cycle < limit)
      @(posedge clk);
    clocks(3000);
    register_read(NODE_HITS, hits);
    $display("held: %0d of the first group's %0d node visits with the leaf port held", hits, visits);
    if (hits != visits)
      miss($sformatf("held: NODE_HITS %0d with the leaf port held, the first group has %0d node visits", hits,
                     visits));
    u_shader.leaf_hold = 0;
    limit = cycle + 20000;
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      miss("held: the rays did not end after the leaf port was released");

    environment("fast");
    for (int group = 1; group < case_groups; group++) begin
      u_shader.offer(first, group_line[group][31:0]);
      while (u_shader.next_ray < u_shader.end_ray || ray_valid)
        @(posedge clk);
      clocks(100);
      sample_hits(hits_open, open_cycle, requests, duration);
      clocks(400);
      sample_hits(hits_close, close_cycle, requests, duration);
      rate = real'(hits_close - hits_open) / real'(close_cycle - open_cycle);
      $display("held: group %0d, %0d node visits in %0d cycles, %0.3f a cycle", group, hits_close - hits_open,
               close_cycle - open_cycle, rate);
      if (rate < 0.95 / 3.2)
        miss($sformatf("held: group %0d, one lane tested %0.3f nodes a cycle, less than 95%% of one in 3.2",
                       group, rate));
      while (!(u_shader.finished() && u_primitive.owes_nothing()))
        @(posedge clk);
      first += group_line[group][31:0];
    end
    check_counters("after the held leaf port");
  endtask

  task automatic test_random();
    int unsigned harsh_rays;
    int unsigned more_rays;

    environment("harsh");
    bring_up();
    load_case("workload");
    configure();
    harsh_rays = case_rays < 512 ? case_rays : 512;
    run_rays(0, harsh_rays);
    check_counters("after harsh traffic");
    environment("normal");
    u_shader.gap_max = 0;
    more_rays = case_rays - harsh_rays < 256 ? case_rays - harsh_rays : 256;
    if (more_rays == 0)
      more_rays = harsh_rays < 256 ? harsh_rays : 256;
    run_rays(harsh_rays % case_rays, more_rays);
    check_counters("after more traffic");
    stalled_requests();
    held_leaf_port();
  endtask

  // unknown-tag distances, counted and flagged on consecutive cycles too
  task automatic drop(input int unsigned count, input int unsigned first_phase);
    int unsigned seen;
    bit quiet;

    seen = u_monitor.distances_seen;
    quiet = u_shader.in_flight == 0 && u_primitive.owed_total == 0;
    u_primitive.inject(count, first_phase);
    while (u_primitive.injecting())
      @(posedge clk);
    clocks(16);
    quiet = quiet && u_shader.in_flight == 0 && u_primitive.owed_total == 0;
    if (quiet && u_monitor.distances_seen - seen != count)
      miss($sformatf("%0d unknown-tag distances asked for, %0d seen at the port", count,
                     u_monitor.distances_seen - seen));
    drops_since_error_clear += count;
  endtask

  task automatic test_errors();
    logic [31:0] error;
    int first_set;
    int last_clear;
    int unsigned transfer_cycles;
    longint unsigned start;

    environment("normal");
    bring_up();

    // strobes and address bits 1:0 are ignored, unmapped offsets read zero
    u_axi.random_strobes = 1;
    register_write(ROOT, 32'h0155_aa55);
    register_expect(ROOT, 32'h03ff_ffff, 32'h0155_aa55, "ROOT after a write with random strobes");
    register_write(ROOT | 12'h3, 32'h02aa_55aa);
    register_expect(ROOT | 12'h1, 32'h03ff_ffff, 32'h02aa_55aa, "ROOT written and read at offsets 7 and 5");
    u_axi.random_strobes = 0;
    register_write(UNMAPPED, 32'hffff_ffff);
    register_expect(UNMAPPED, '1, 0, "an unmapped offset");
    register_expect(ROOT, 32'h03ff_ffff, 32'h02aa_55aa, "ROOT after a write to an unmapped offset");
    register_expect(CTRL, 32'h1, 0, "CTRL after a write to an unmapped offset");
    register_expect(COMMAND, '1, 0, "COMMAND");
    register_write(STATUS, 32'h3);
    register_expect(STATUS, 32'h3f, IDLE, "STATUS after writing its read-only bits");

    // pairs starting at each axi_clk phase, then three in a row
    drop(2, 0);
    register_expect(DROP_COUNT, '1, 2, "DROP_COUNT after 2 distances on consecutive cycles, axi_clk phase 0 first");
    drop(2, 1);
    register_expect(DROP_COUNT, '1, 4, "DROP_COUNT after 2 more, axi_clk phase 1 first");
    drop(3, 0);
    register_expect(DROP_COUNT, '1, 7, "DROP_COUNT after 3 more on consecutive cycles");
    drop(8, 1);
    register_expect(DROP_COUNT, '1, 15, "DROP_COUNT after 8 more on consecutive cycles");
    register_expect(ERROR, 32'h1, 1, "ERROR after dropped distances");
    register_write(ERROR, 1);
    drops_since_error_clear = 0;
    register_expect(ERROR, 32'h1, 0, "ERROR after its clear");
    register_expect(DROP_COUNT, '1, 15, "DROP_COUNT after the ERROR clear");

    // One distance is dropped in each clock cycle around an ERROR clear in turn, from 12
    // cycles before the write starts to 4 after it ends. A drop that the clear acts on
    // leaves ERROR clear, every later one leaves it set, and no drop after a set one may
    // be lost.
    u_axi.delay_max = 0;
    @(posedge axi_clk);
    start = cycle;
    register_write(ERROR, 1);
    transfer_cycles = 32'(cycle - start);
    first_set = transfer_cycles + 5;
    last_clear = -13;
    for (int offset = -12; offset <= int'(transfer_cycles) + 4; offset++) begin
      @(posedge axi_clk);
      fork
        begin
          if (offset < 0)
            clocks(-offset);
          register_write(ERROR, 1);
        end
        begin
          if (offset > 0)
            clocks(offset);
          drop(1, 2);
        end
      join
      clocks(24);
      register_read(ERROR, error);
      if (error[0] && offset < first_set)
        first_set = offset;
      if (!error[0])
        last_clear = offset;
      register_write(ERROR, 1);
    end
    drops_since_error_clear = 0;
    if (first_set > int'(transfer_cycles) + 4)
      miss("no drop around an ERROR clear left ERROR set");
    if (last_clear < -12)
      miss("no drop before an ERROR clear was cleared");
    if (last_clear > first_set)
      miss($sformatf("a drop %0d cycles into an ERROR clear was lost, one %0d cycles in was kept",
                     last_clear, first_set));
    $display("errors: ERROR stays set for a drop from cycle %0d of a %0d-cycle clear on",
             first_set, transfer_cycles);
    u_axi.delay_max = 2;

    // drops in traffic, with tags that have no ray in flight
    load_case("directed");
    configure();
    clear_counters();
    fork
      run_rays(0, case_rays);
      for (int burst = 0; burst < 8; burst++) begin
        clocks(20 + random_below(200));
        drop(1 + burst % 3, 32'(burst[0]));
      end
    join
    check_counters("after drops in traffic");
    register_write(ERROR, 1);
    drops_since_error_clear = 0;

    // CLEAR_COUNTERS clears every counter
    register_write(COMMAND, CLEAR_COUNTERS);
    register_expect(DROP_COUNT, '1, 0, "DROP_COUNT after CLEAR_COUNTERS");
    register_expect(RAYS_DONE, '1, 0, "RAYS_DONE after CLEAR_COUNTERS");
    register_expect(NODE_FETCHES, '1, 0, "NODE_FETCHES after CLEAR_COUNTERS");
    register_expect(L1_REQUESTS, '1, 0, "L1_REQUESTS after CLEAR_COUNTERS");
    register_expect(CYCLES_BUSY, '1, 0, "CYCLES_BUSY after CLEAR_COUNTERS");
    register_expect(NODE_HITS, '1, 0, "NODE_HITS after CLEAR_COUNTERS");
    register_expect(ERROR, 32'h1, 0, "ERROR after CLEAR_COUNTERS");
  endtask

  // ray_ready is low while the BIST runs, which times it at the port
  task automatic bist(input logic [31:0] command, output int unsigned cycles);
    logic [31:0] status;
    int unsigned polls;
    int unsigned spells;
    longint unsigned start;

    spells = ready_spells;
    start = cycle;
    if (!ray_ready)
      miss("ray_ready low before BIST_START");
    register_write(COMMAND, command);
    register_expect(STATUS, BIST_BUSY | BIST_DONE, BIST_BUSY, "STATUS while the BIST runs");
    register_expect(BIST_FAIL, 32'h0fff_ffff, 0, "BIST_FAIL while the BIST runs");
    while (ready_spells == spells && cycle < start + 20000)
      @(posedge clk);
    cycles = ready_low_cycles;
    if (ready_spells == spells)
      miss("ray_ready did not fall and rise again after BIST_START");
    polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
    end while ((status & BIST_DONE) == 0 && polls < 20);
    if ((status & (BIST_DONE)) == 0)
      miss("BIST_DONE not set after ray_ready rose");
    if ((status & (BIST_BUSY | BIST_REFUSED)) != 0)
      miss($sformatf("STATUS 0x%02h after the BIST", status));
  endtask

  // an idle tile can start the BIST, a busy one refuses it and carries on
  task automatic refused_with_rays(input logic [31:0] command, input logic [31:0] refused_bit,
                                   input string name, input int unsigned first,
                                   input int unsigned count);
    logic [31:0] status;
    logic [31:0] fail_before;

    register_read(BIST_FAIL, fail_before);
    u_shader.leaf_hold = 1;
    u_shader.offer(first, count);
    while (u_shader.in_flight < 4 && u_shader.next_ray < first + count)
      @(posedge clk);
    clocks(8);
    if (u_shader.in_flight == 0)
      miss({name, ": no ray in flight"});
    register_write(COMMAND, command);
    register_read(STATUS, status);
    if ((status & (refused_bit)) == 0)
      miss($sformatf("%s with rays in flight: STATUS 0x%02h", name, status));
    if ((status & (BIST_BUSY | BIST_DONE | INVALIDATE_DONE | IDLE)) != 0)
      miss($sformatf("%s with rays in flight: STATUS 0x%02h", name, status));
    register_expect(BIST_FAIL, '1, fail_before, {"BIST_FAIL after a refused ", name});
    u_shader.leaf_hold = 0;
    while (!(u_shader.finished() && u_primitive.owes_nothing()))
      @(posedge clk);
    register_write(STATUS, refused_bit);
    register_expect(STATUS, STICKY, 0, {"STATUS after the refusal of ", name, " was cleared"});
  endtask

  // the word read is printed for the run records
  task automatic expect_bist_fail(input logic [31:0] expected, input string when);
    logic [31:0] fail_word;

    register_read(BIST_FAIL, fail_word);
    $display("bist: BIST_FAIL reads 0x%08h %s", fail_word, when);
    if ((fail_word & 32'h0fff_ffff) !== (expected & 32'h0fff_ffff))
      miss($sformatf("BIST_FAIL %s reads 0x%08h, expected 0x%08h", when, fail_word, expected));
  endtask

  task automatic test_bist();
    int unsigned cycles;

    environment("normal");
    bring_up();
    register_write(CTRL, 1);
    clocks(8);
    bist(BIST_START, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    expect_bist_fail(0, "after the BIST");
    register_write(STATUS, BIST_DONE);
    register_expect(STATUS, STICKY, 0, "STATUS after BIST_DONE cleared");

    load_case("directed");
    configure();
    run_rays(0, case_rays);
    refused_with_rays(BIST_START, BIST_REFUSED, "BIST_START", 0, case_rays);
    refused_with_rays(INVALIDATE, INVALIDATE_REFUSED, "INVALIDATE", 0, case_rays);

    // both bits start the BIST alone
    clocks(8);
    bist(BIST_START | INVALIDATE, cycles);
    register_expect(STATUS, STICKY, BIST_DONE, "STATUS after BIST_START and INVALIDATE together");
    register_write(STATUS, BIST_DONE);

    // traffic after the BIST, then a reset in the middle of one
    run_rays(0, case_rays);
    check_counters("after traffic that followed the BIST");
    fork
      register_write(COMMAND, BIST_START);
      begin
        clocks(300);
        core_reset_low(CORE_RESET_CYCLES);
      end
    join
    core_reset_seen();
    clocks(8);
    expect_reset_values();
    configure();
    run_rays(0, case_rays);
    check_counters("after a reset in the middle of the BIST");
  endtask

  // +mem_fault=TEXT makes the macro models whose names hold TEXT keep one bit stuck
  task automatic test_bist_fault();
    logic [31:0] expected;
    string fault;
    int unsigned cycles;

    if (!$value$plusargs("mem_fault=%s", fault))
      miss("bist_fault needs +mem_fault");
    if (!$value$plusargs("bist_expect=%h", expected))
      miss("bist_fault needs +bist_expect");

    // a fault run that expects no failing macro would pass with a fault that no model took
    if ((expected & 32'h0fff_ffff) == 0 || (expected & 32'hf000_0000) != 0)
      miss($sformatf("+bist_expect=%08h names no macro or a bit above 27", expected));
    environment("normal");
    bring_up();
    register_write(CTRL, 1);
    clocks(8);
    for (int run = 0; run < 2; run++) begin
      bist(BIST_START, cycles);
      $display("bist_fault: run %0d with a fault in %s took %0d cycles", run, fault, cycles);
      expect_bist_fail(expected, {"with a fault in ", fault});
      register_write(STATUS, BIST_DONE);
    end
  endtask

  // the refit case, two images of one tree with rays for each
  task automatic test_invalidate();
    environment("normal");
    bring_up();
    load_case("refit/first");
    configure();
    refused_with_rays(INVALIDATE, INVALIDATE_REFUSED, "INVALIDATE", 0, case_rays);
    check_counters("after the first image");
    load_case("refit/second");
    invalidate();
    run_rays(0, case_rays);
    check_counters("after the second image");
  endtask

  // a core reset with fills and distances owed, a ray offered through it and a register
  // read waiting on it
  task automatic core_reset_in_traffic(input int unsigned start_delay, input int unsigned rays);
    invalidate();
    u_shader.offer(0, rays);
    clocks(start_delay);
    while (!(u_l1.queue_count > 0 && u_primitive.owed_total > 0) && !u_shader.finished())
      @(posedge clk);
    if (u_shader.finished())
      miss("the rays ended before a fill and a distance were owed together");
    $display("resets: core reset at cycle %0d with %0d rays in flight, %0d fills and %0d distances owed",
             cycle, u_shader.in_flight, u_l1.queue_count, u_primitive.owed_total);
    junk_mode = 1;
    fork
      core_reset_low(CORE_RESET_CYCLES);
      begin
        clocks(12);
        u_shader.offer(0, rays);
        register_expect(ROOT, '1, 0, "ROOT read across a core reset");
      end
    join
    junk_mode = 0;
    core_reset_seen();
    register_expect(RAYS_DONE, '1, 0, "RAYS_DONE after a core reset");
    register_expect(DROP_COUNT, '1, 0, "DROP_COUNT after a core reset with distances on the port");
    configure();
    while (!(u_shader.finished() && u_primitive.owes_nothing()))
      @(posedge clk);
    check_counters("after a core reset in traffic");
  endtask

  // an AXI reset in a transfer while rays flow, which the core and the registers ride out
  task automatic axi_reset_in_transfer(input int unsigned offset);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    fork
      if (offset[0])
        u_axi.write(CTRL, 1, response, completed);
      else
        u_axi.read(ROOT, data, response, completed);
      begin
        clocks(offset);
        axi_reset_low(AXI_RESET_CYCLES);
      end
    join
    $display("resets: AXI reset %0d cycles into a %0s at cycle %0d, %0d rays in flight, transfer %0s",
             offset, offset[0] ? "write" : "read", cycle, u_shader.in_flight,
             completed ? "completed" : "lost");
    register_expect(ROOT, '1, case_root, "ROOT after an AXI reset");
    register_expect(CTRL, '1, 1, "CTRL after an AXI reset");
  endtask

  task automatic test_resets();
    int unsigned rays;

    environment("normal");
    u_l1.latency_min = 40;
    u_l1.latency_max = 120;
    bring_up();
    load_case("workload");
    rays = case_rays < 192 ? case_rays : 192;
    configure();
    for (int round = 0; round < 3; round++)
      core_reset_in_traffic(20 + random_below(200), rays);
    u_shader.offer(0, rays);
    for (int round = 0; round < 6; round++) begin
      clocks(random_below(100));
      if (u_shader.finished())
        u_shader.offer(0, rays);
      clocks(8);
      axi_reset_in_transfer(random_below(24));
    end
    while (!(u_shader.finished() && u_primitive.owes_nothing()))
      @(posedge clk);
    check_counters("after AXI resets in traffic");
  endtask

  // Resets at their minimum length, alone and together, starting in each cycle of a
  // register transfer, with a transfer in the first cycle after. An interrupted write
  // stores the value that the register holds after the reset whether it acts or not,
  // which is CTRL = 1 for an AXI reset alone and CTRL = 0 when the core is reset.
  task automatic reset_in_transfer(input int unsigned which, input int unsigned offset,
                                   input bit write);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    @(posedge axi_clk);
    fork
      if (write)
        u_axi.write(CTRL, (which == 1) ? 1 : 0, response, completed);
      else
        u_axi.read(ROOT, data, response, completed);
      begin
        clocks(offset);
        case (which)
          0: core_reset_low(CORE_RESET_CYCLES);
          1: axi_reset_low(AXI_RESET_CYCLES);
          2: both_resets_low();
          default: fork
            core_reset_low(CORE_RESET_CYCLES);
            axi_reset_low(CORE_RESET_CYCLES / 2 + 4);
          join
        endcase
      end
    join
    if (which == 1) begin
      register_expect(ROOT, '1, case_root, "ROOT after an AXI reset");
      register_expect(CTRL, '1, 1, "CTRL after an AXI reset");
    end else begin
      core_reset_seen();
      register_expect(ROOT, '1, 0, "ROOT after a core reset");
      register_expect(CTRL, '1, 0, "CTRL after a core reset");
      register_expect(RAYS_DONE, '1, 0, "RAYS_DONE after a core reset");
      configure();
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    int unsigned transfer_cycles;
    longint unsigned start;
    int unsigned rays;

    environment("normal");
    u_axi.delay_max = 0;
    bring_up();
    load_case("directed");
    configure();
    rays = case_rays < 8 ? case_rays : 8;
    start = cycle;
    register_read(ROOT, data);
    transfer_cycles = 32'(cycle - start);
    $display("reset sweep: a register read takes %0d cycles", transfer_cycles);
    for (int unsigned which = 0; which < 4; which++) begin
      $display("reset sweep: %s from cycle %0d", which == 0 ? "core reset" : which == 1 ? "AXI reset" :
               which == 2 ? "both resets, AXI released first" : "both resets, core released first", cycle);
      for (int unsigned offset = 0; offset <= transfer_cycles + 2; offset++) begin
        u_shader.offer(0, rays);
        clocks(random_below(40));
        reset_in_transfer(which, offset, offset[0]);
        if (offset % 4 == 0 || which == 1)
          run_rays(0, rays);
        else
          u_shader.offer(0, 0);
        while (!(u_shader.finished() && u_primitive.owes_nothing()))
          @(posedge clk);
      end
    end

    // a read waits through the end of a core reset, released in each of its cycles
    for (int unsigned offset = 0; offset <= transfer_cycles + 2; offset++) begin
      fork
        core_reset_low(CORE_RESET_CYCLES);
        begin
          clocks(CORE_RESET_CYCLES - offset > 10 ? CORE_RESET_CYCLES - offset : 10);
          register_expect(ROOT, '1, 0, "ROOT read across the end of a core reset");
        end
      join
      core_reset_seen();
    end
    configure();
    run_rays(0, case_rays);
    check_counters("after the reset sweep");
  endtask

  // the case's four last-level nodes share a set of two ways, and the runs after the first
  // step the L1 latency
  task automatic test_set_clash();
    int other_banks [3] = '{0, 2, 3};

    environment("fast");
    u_l1.latency_min = 34;
    u_l1.latency_max = 34;
    u_primitive.delay_min = 0;
    u_primitive.delay_max = 0;
    bring_up();
    load_case("set_clash");
    configure();
    run_rays(0, case_rays);
    check_counters("after the set clash");
    for (int unsigned latency = 20; latency <= 48 && all_misses() == 0; latency += 2) begin
      u_l1.latency_min = latency;
      u_l1.latency_max = latency;
      invalidate();
      run_rays(0, case_rays, 0);
      check_counters($sformatf("after the set clash with an L1 latency of %0d", latency));
    end

    // the same clash in the other banks
    u_l1.latency_min = 34;
    u_l1.latency_max = 34;
    foreach (other_banks[index]) begin
      if (all_misses() != 0)
        break;
      load_case($sformatf("set_clash_bank%0d", other_banks[index]));
      invalidate();
      configure();
      run_rays(0, case_rays);
      check_counters($sformatf("after the set clash in bank %0d", other_banks[index]));
    end
  endtask

  // Edge A takes the read address. rst_n is driven low from this block, so that edge
  // A + read_reset_offset is the first to sample it low, because a task woken by read_taken
  // may resume on either side of the edge's other processes.
  bit read_watch = 0;
  bit read_taken = 0;
  int unsigned read_edges = 0;
  int unsigned read_reset_offset = 0;
  int unsigned read_reset_edge = 0;

  always @(posedge clk) begin
    if (read_taken)
      read_edges++;
    if (read_watch && !read_taken && axi_edge && s_axi_arvalid && s_axi_arready) begin
      read_taken = 1;
      read_edges = 0;
    end
    if (read_taken && !rst_n && read_reset_edge == 0)
      read_reset_edge = read_edges;
    if (read_watch && read_taken && read_edges + 1 == read_reset_offset)
      rst_n <= 0;
  end

  task automatic set_known_value(input logic [11:0] address, input logic [31:0] value);
    if (address == DROP_COUNT)
      drop(value, 2);
    else
      register_write(address, value);
    register_expect(address, '1, value, $sformatf("register 0x%03h before a read across a core reset", address));
  endtask

  // an OKAY answer carries the value sampled before the reset
  task automatic read_across_reset(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    string answer;

    for (int unsigned offset = 1; offset <= 10; offset++) begin
      set_known_value(address, value);
      read_taken = 0;
      read_reset_edge = 0;
      read_reset_offset = offset;
      @(posedge axi_clk);
      read_watch = 1;
      fork
        u_axi.read(address, data, response, completed);
        begin
          wait (!rst_n);
          clocks(CORE_RESET_CYCLES);
          rst_n <= 1;
        end
      join
      read_watch = 0;
      core_reset_seen();

      // the distance port is still in reset for the pipeline cycles after rst_n rises
      clocks(8);
      if (!completed)
        answer = "no answer";
      else if (response === OKAY)
        answer = $sformatf("OKAY with 0x%08h", data);
      else if (response === SLVERR)
        answer = "SLVERR";
      else
        answer = $sformatf("response %b", response);
      $display("read_across_reset: %s read, rst_n low from edge A + %0d: %s", name, read_reset_edge, answer);
      if (read_reset_edge != offset)
        miss($sformatf("%s read: rst_n first sampled low at edge A + %0d, meant A + %0d", name, read_reset_edge,
                       offset));
      else if (!completed)
        miss($sformatf("%s read with rst_n low from edge A + %0d got no answer", name, offset));
      else if (response !== SLVERR && !(response === OKAY && data === value))
        miss($sformatf("%s read with rst_n low from edge A + %0d: %s, expected SLVERR or OKAY with 0x%08h", name,
                       offset, answer, value));
    end
  endtask

  task automatic test_read_across_reset();
    environment("normal");
    u_axi.delay_max = 0;
    bring_up();
    read_across_reset(CTRL, 1, "CTRL");
    read_across_reset(ROOT, 32'h0155_aa55, "ROOT");
    read_across_reset(DROP_COUNT, 3, "DROP_COUNT");
    check_counters("after reads across core resets");
  endtask

  // edges of a write across a core reset, counted from the start of the watch
  bit write_watch = 0;
  int unsigned write_edge = 0;
  int unsigned write_address_edge = 0;
  int unsigned write_data_edge = 0;
  int unsigned write_reset_edge = 0;
  bit write_address_low = 0;
  bit write_data_low = 0;

  always @(posedge clk) begin
    if (!write_watch) begin
      write_edge = 0;
      write_address_edge = 0;
      write_data_edge = 0;
      write_reset_edge = 0;
      write_address_low = 0;
      write_data_low = 0;
    end else begin
      write_edge++;
      if (!rst_n && write_reset_edge == 0)
        write_reset_edge = write_edge;
      if (axi_edge && s_axi_awvalid && s_axi_awready && write_address_edge == 0) begin
        write_address_edge = write_edge;
        write_address_low = !rst_n;
      end
      if (axi_edge && s_axi_wvalid && s_axi_wready && write_data_edge == 0) begin
        write_data_edge = write_edge;
        write_data_low = !rst_n;
      end
    end
  end

  // A write whose address or data is taken at an edge that samples rst_n low must end with
  // SLVERR, because the clk side is in reset and cannot act on it. One taken before the
  // reset may end with either answer.
  task automatic write_across_reset(input int shift, inout int unsigned in_reset, inout int unsigned slverr_before);
    logic [1:0] response;
    bit completed;
    int unsigned reset_delay;
    int unsigned write_delay;
    int unsigned taken_edge;
    bit taken_in_reset;
    bit taken_after;
    string answer;
    string when;

    reset_delay = shift > 0 ? shift : 0;
    write_delay = shift < 0 ? -shift : 0;
    @(posedge axi_clk);
    write_watch = 1;
    fork
      begin
        clocks(reset_delay);
        core_reset_low(CORE_RESET_CYCLES);
      end
      begin
        clocks(write_delay);
        u_axi.write(CTRL, 1, response, completed);
      end
    join
    clocks(2);
    write_watch = 0;
    core_reset_seen();

    taken_edge = write_address_edge > write_data_edge ? write_address_edge : write_data_edge;
    taken_in_reset = write_address_low || write_data_low;
    taken_after = !taken_in_reset && write_address_edge > write_reset_edge
                  && write_data_edge > write_reset_edge;
    if (!completed)
      answer = "no answer";
    else if (response === OKAY)
      answer = "OKAY";
    else if (response === SLVERR)
      answer = "SLVERR";
    else
      answer = $sformatf("response %b", response);
    if (write_address_edge == 0 || write_data_edge == 0)
      when = "never taken";
    else if (taken_in_reset)
      when = $sformatf("taken in reset at E1 + %0d", taken_edge - write_reset_edge);
    else if (taken_after)
      when = "taken after the reset";
    else
      when = $sformatf("taken at E1 - %0d", write_reset_edge - taken_edge);
    $display("write_across_reset: core reset from %0d clk edges %s the write is posted, %s: %s",
             shift < 0 ? -shift : shift, shift < 0 ? "before" : "after", when, answer);

    if (write_reset_edge == 0)
      miss("write_across_reset: rst_n was never sampled low");
    else if (!completed)
      miss($sformatf("write_across_reset: a write %s got no answer", when));
    else if (taken_in_reset) begin
      in_reset++;
      if (response !== SLVERR)
        miss($sformatf("write_across_reset: a write %s answered %s, expected SLVERR", when, answer));
      register_expect(CTRL, '1, 0, "CTRL after a write taken in a core reset");
    end else if (taken_after) begin
      if (response !== OKAY)
        miss($sformatf("write_across_reset: a write %s answered %s, expected OKAY", when, answer));
      register_expect(CTRL, '1, 1, "CTRL after a write taken after a core reset");
    end else begin
      if (response === SLVERR)
        slverr_before++;
      else if (response !== OKAY)
        miss($sformatf("write_across_reset: a write %s answered %s, expected SLVERR or OKAY", when, answer));
      register_expect(CTRL, '1, 0, "CTRL after a write taken before a core reset");
    end
  endtask

  task automatic test_write_across_reset();
    int unsigned in_reset = 0;
    int unsigned slverr_before = 0;

    environment("normal");
    u_axi.delay_max = 0;
    bring_up();
    for (int shift = -6; shift <= 10; shift++)
      write_across_reset(shift, in_reset, slverr_before);
    $display("write_across_reset: %0d writes taken in reset, %0d taken before it ended with SLVERR",
             in_reset, slverr_before);
    if (in_reset == 0)
      miss("write_across_reset: no write was taken while rst_n was low, so none tested SLVERR");
    check_counters("after writes across core resets");
  endtask

  // one ray of the stray case, and a distance with its tag while the leaf port is held
  task automatic stray_run(input int unsigned later, input bit from_record, input int unsigned hold);
    int unsigned taken_before;
    longint unsigned limit;
    longint unsigned taken_cycle;

    u_shader.leaf_hold = 1;
    taken_before = u_shader.taken;
    u_shader.offer(0, 1);
    limit = cycle + 2000;
    while (u_shader.taken == taken_before && cycle < limit)
      @(posedge clk);
    taken_cycle = cycle;
    if (from_record) begin
      while (!leaf_valid && cycle < limit)
        @(posedge clk);
      clocks(later);
      if (!leaf_valid)
        miss("stray: the first leaf record no longer waits at the leaf port");
    end else begin
      clocks(later);
    end
    u_primitive.stray(8'd7, 32'h0000_0000);
    drops_since_error_clear++;
    if (from_record)
      clocks(4);
    else
      while (cycle < taken_cycle + hold)
        @(posedge clk);
    u_shader.leaf_hold = 0;
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      miss($sformatf("stray: the ray did not end with the stray distance %0d cycles after %s", later,
                     from_record ? "its first record" : "its take"));
  endtask

  task automatic test_stray_distance();
    environment("fast");
    u_primitive.delay_min = 2;
    u_primitive.delay_max = 2;
    bring_up();
    load_case("stray");
    configure();
    stray_run(10, 1, 0);
    check_counters("after a stray distance at a waiting leaf record");
    register_expect(DROP_COUNT, '1, 1, "DROP_COUNT after one stray distance");
    register_expect(ERROR, 32'h1, 1, "ERROR after one stray distance");
    for (int unsigned later = 0; later <= 120; later += 4) begin
      register_write(ERROR, 1);
      drops_since_error_clear = 0;
      stray_run(later, 0, 140);
      check_counters($sformatf("after a stray distance %0d cycles after the take of the ray", later));
    end
  endtask

  // rays taken from E1, the first edge that samples rst_n low, until CTRL is written again
  bit entry_watch = 0;
  int unsigned entry_edge = 0;
  int unsigned entry_taken [3];
  int unsigned entry_ready_e3 = 0;

  always @(posedge clk) begin
    if (!entry_watch) begin
      entry_edge = 0;
    end else begin
      if (!rst_n || entry_edge > 0)
        entry_edge++;
      if (entry_edge == 3 && ray_ready)
        entry_ready_e3++;
      if (entry_edge > 0 && ray_valid && ray_ready) begin
        entry_taken[entry_edge > 3 ? 2 : entry_edge - 1]++;
        if (entry_edge >= 3)
          miss($sformatf("ray taken at edge E%0d of a core reset, with the dispatch register in reset", entry_edge));
      end
    end
  end

  // A ray taken at E1 leaves ray_ready high in the cycle before E3 unless the reset closes
  // the port, so the resets that take one there test the port.
  task automatic test_reset_entry();
    longint unsigned limit;

    environment("fast");
    u_shader.free_tags = 1;
    u_shader.offer_in_reset = 1;
    for (int index = 0; index < 3; index++)
      entry_taken[index] = 0;
    bring_up();
    load_case("workload");
    configure();
    for (int round = 0; round < 40; round++) begin
      u_shader.offer(0, case_rays);
      clocks(20 + random_below(200));
      entry_watch = 1;
      core_reset_low(CORE_RESET_CYCLES);
      core_reset_seen();
      register_write(ROOT, case_root);
      entry_watch = 0;
      register_write(CTRL, 1);
    end
    u_shader.offer(0, 0);
    limit = cycle + 20000;
    while (!(u_shader.finished() && u_primitive.owes_nothing()) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      miss("reset_entry: the rays did not end after the last reset");
    check_counters("after resets with a ray offered in every cycle");
    $display("reset_entry: of 40 resets, %0d took a ray at E1, %0d at E2 and %0d at E3 or later; ray_ready was high before E3 in %0d",
             entry_taken[0], entry_taken[1], entry_taken[2], entry_ready_e3);
    if (entry_taken[0] == 0)
      miss("reset_entry: no reset took a ray at E1, so none tested the port at E3");
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed": test_directed();
      "overflow": test_overflow();
      "backtrack": test_backtrack();
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "invalidate": test_invalidate();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "set_clash": test_set_clash();
      "read_across_reset": test_read_across_reset();
      "write_across_reset": test_write_across_reset();
      "stray_distance": test_stray_distance();
      "reset_entry": test_reset_entry();
      default: miss($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root_directory))
      case_root_directory = "tests/cases";
    u_shader.seed(seed);
    u_primitive.seed(seed);
    u_l1.seed(seed);
    u_axi.seed(seed);
    random_state ^= seed;
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    run_test(test);

    // more tests after the first, with commas between them
    if ($value$plusargs("then=%s", then_test)) begin
      string previous;
      int start;

      previous = test;
      start = 0;
      for (int index = 0; index <= then_test.len(); index++) begin
        if (index == then_test.len() || then_test[index] == ",") begin
          string next;

          next = then_test.substr(start, index - 1);
          if (next.len() == 0)
            miss($sformatf("an empty test name in +then=%s", then_test));
          else begin
            $display("test %s after %s", next, previous);
            run_test(next);
            previous = next;
          end
          start = index + 1;
        end
      end
    end
    finish();
  end

  // watchdog
  initial begin
    #(period_ns * 500000.0);
    miss("watchdog: the run did not end within 500,000 cycles");
    finish();
  end

endmodule
