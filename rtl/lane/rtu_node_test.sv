module rtu_node_test #(
  parameter int BOX_TESTS_PER_CYCLE = 1,
  parameter int CONTEXT_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [CONTEXT_WIDTH-1:0] in_context,
  input  logic [95:0]              in_origin,
  input  logic [95:0]              in_inverse,
  input  logic [31:0]              in_t_min,
  input  logic [31:0]              in_t_max,
  input  logic [511:0]             in_node,
  output logic                     out_valid,
  output logic [CONTEXT_WIDTH-1:0] out_context,
  output logic [3:0]               out_present,
  output logic [3:0]               out_hit,
  output logic [3:0]               out_leaf,
  output logic [127:0]             out_entry,
  output logic [7:0]               out_order,
  output logic [127:0]             out_child,
  output logic [15:0]              out_count,
  output logic [25:0]              out_parent,
  output logic [1:0]               out_parent_slot,
  output logic                     out_is_root
);

  localparam int LANES = BOX_TESTS_PER_CYCLE;
  localparam int RING_DEPTH = 5;
  localparam int INDEX_WIDTH = 3;
  localparam int SETUP_CYCLES = 3;

  // node records held from acceptance to result
  logic [RING_DEPTH-1:0][31:0]              ring_t_min;
  logic [RING_DEPTH-1:0][31:0]              ring_t_max;
  logic [RING_DEPTH-1:0][CONTEXT_WIDTH-1:0] ring_context;
  logic [RING_DEPTH-1:0][3:0]               ring_present;
  logic [RING_DEPTH-1:0][3:0]               ring_leaf;
  logic [RING_DEPTH-1:0][25:0]              ring_inner_base;
  logic [RING_DEPTH-1:0][31:0]              ring_leaf_base;
  logic [RING_DEPTH-1:0][15:0]              ring_count;
  logic [RING_DEPTH-1:0][25:0]              ring_parent;
  logic [RING_DEPTH-1:0][1:0]               ring_parent_slot;
  logic [RING_DEPTH-1:0]                    ring_root;
  logic [INDEX_WIDTH-1:0]                   write_index;
  logic [INDEX_WIDTH-1:0]                   read_index;
  logic [INDEX_WIDTH-1:0]                   occupancy;
  logic                                     accept;
  logic                                     release_node;

  // acceptance spacing: three cycles of setup, and one box tester cycle per
  // LANES present children
  logic [2:0] present_count;
  logic [2:0] tester_cycles;
  logic [1:0] spacing;
  logic [1:0] wait_count;

  assign present_count = {2'b00, in_node[120]} + {2'b00, in_node[121]} + {2'b00, in_node[122]} + {2'b00, in_node[123]};
  assign tester_cycles = (LANES == 1) ? present_count : (present_count + 3'd1) >> 1;
  assign spacing = (tester_cycles > 3'd3) ? 2'd3 : 2'd2;
  assign in_ready = rst_n & (wait_count == 2'd0) & ((occupancy != INDEX_WIDTH'(RING_DEPTH)) | release_node);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (accept) begin
      wait_count <= spacing;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      occupancy <= '0;
    end else begin
      if (accept) begin
        write_index <= (write_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (release_node) begin
        read_index <= (read_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      occupancy <= occupancy + INDEX_WIDTH'(accept) - INDEX_WIDTH'(release_node);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_t_min <= '0;
      ring_t_max <= '0;
      ring_context <= '0;
      ring_present <= '0;
      ring_leaf <= '0;
      ring_inner_base <= '0;
      ring_leaf_base <= '0;
      ring_count <= '0;
      ring_parent <= '0;
      ring_parent_slot <= '0;
      ring_root <= '0;
    end else if (accept) begin
      ring_t_min[write_index] <= in_t_min;
      ring_t_max[write_index] <= in_t_max;
      ring_context[write_index] <= in_context;
      ring_present[write_index] <= in_node[123:120];
      ring_leaf[write_index] <= in_node[127:124];
      ring_inner_base[write_index] <= in_node[153:128];
      ring_leaf_base[write_index] <= in_node[191:160];
      ring_count[write_index] <= in_node[239:224];
      ring_parent[write_index] <= in_node[217:192];
      ring_parent_slot[write_index] <= in_node[219:218];
      ring_root[write_index] <= in_node[220];
    end
  end

  // setup operands: axis x goes straight to the current axis register,
  // axes y and z wait their turn
  typedef struct packed {
    logic [31:0] node_origin;
    logic [31:0] ray_origin;
    logic [31:0] inverse;
    logic [7:0]  exponent;
    logic [31:0] lo;
    logic [31:0] hi;
  } axis_operands_t;

  axis_operands_t [2:0]   arriving;
  axis_operands_t [2:1]   held;
  axis_operands_t         current;
  logic [3:0]             held_present;
  logic [INDEX_WIDTH-1:0] held_index;
  logic                   sequence_active;
  logic [1:0]             sequence_axis;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      arriving[axis].node_origin = in_node[32*axis +: 32];
      arriving[axis].ray_origin = in_origin[32*axis +: 32];
      arriving[axis].inverse = in_inverse[32*axis +: 32];
      arriving[axis].exponent = in_node[96 + 8*axis +: 8];
      for (int slot = 0; slot < 4; slot++) begin
        arriving[axis].lo[8*slot +: 8] = in_node[256 + 48*slot + 8*axis +: 8];
        arriving[axis].hi[8*slot +: 8] = in_node[256 + 48*slot + 24 + 8*axis +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_present <= '0;
      held_index <= '0;
    end else if (accept) begin
      held <= arriving[2:1];
      held_present <= in_node[123:120];
      held_index <= write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
    end else if (accept) begin
      current <= arriving[0];
    end else if (sequence_active && sequence_axis != 2'(SETUP_CYCLES - 1)) begin
      current <= held[sequence_axis + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_axis <= '0;
    end else if (accept) begin
      sequence_active <= 1'b1;
      sequence_axis <= '0;
    end else if (sequence_active) begin
      sequence_active <= sequence_axis != 2'(SETUP_CYCLES - 1);
      sequence_axis <= sequence_axis + 2'd1;
    end
  end

  // the near bound uses the lo planes unless the direction is negative
  logic [31:0] select_inverse;
  logic        select_swap;
  logic [31:0] select_near;
  logic [31:0] select_far;

  assign select_inverse = current.inverse;
  assign select_swap = select_inverse[31] & ~((select_inverse[30:23] == 8'hff) & (select_inverse[22:0] == 23'd0));
  assign select_near = select_swap ? current.hi : current.lo;
  assign select_far = select_swap ? current.lo : current.hi;

  logic [23:0] scale_significand;
  logic [25:0] scale_triple;
  logic        scale_zero;
  logic        parallel;
  logic        scale_sign;
  logic [9:0]  scale_offset;
  logic        near_base_frame;
  logic [4:0]  near_frame_shift;
  logic        far_base_frame;
  logic [4:0]  far_frame_shift;
  logic [34:0] near_window;
  logic [31:0] near_base;
  logic [9:0]  near_base_offset;
  logic [34:0] far_window;
  logic [31:0] far_base;
  logic [9:0]  far_base_offset;

  rtu_node_setup u_setup (
    .clk              (clk),
    .rst_n            (rst_n),
    .node_origin      (current.node_origin),
    .ray_origin       (current.ray_origin),
    .inverse          (select_inverse),
    .exponent         (current.exponent),
    .scale_significand(scale_significand),
    .scale_triple     (scale_triple),
    .scale_zero       (scale_zero),
    .parallel         (parallel),
    .scale_sign       (scale_sign),
    .scale_offset     (scale_offset),
    .near_window      (near_window),
    .near_base_frame  (near_base_frame),
    .near_frame_shift   (near_frame_shift),
    .near_base        (near_base),
    .near_base_offset (near_base_offset),
    .far_window       (far_window),
    .far_base_frame   (far_base_frame),
    .far_frame_shift    (far_frame_shift),
    .far_base         (far_base),
    .far_base_offset  (far_base_offset)
  );

  // planes and node tags follow the axis through setup
  typedef struct packed {
    logic                   valid;
    logic [1:0]             axis;
    logic [3:0]             present;
    logic [INDEX_WIDTH-1:0] index;
  } setup_tag_t;

  setup_tag_t       setup_tag [1:7];
  logic [31:0]      setup_near [1:4];
  logic [31:0]      setup_far [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        setup_tag[stage] <= '0;
      end
      for (int stage = 1; stage <= 4; stage++) begin
        setup_near[stage] <= '0;
        setup_far[stage] <= '0;
      end
    end else begin
      setup_tag[1] <= '{valid: sequence_active, axis: sequence_axis, present: held_present, index: held_index};
      setup_near[1] <= select_near;
      setup_far[1] <= select_far;
      for (int stage = 2; stage <= 7; stage++) begin
        setup_tag[stage] <= setup_tag[stage-1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        setup_near[stage] <= setup_near[stage-1];
        setup_far[stage] <= setup_far[stage-1];
      end
    end
  end

  // node constants of each axis, written as its setup completes and held
  // while the node's children pass the box tester
  logic [2:0][31:0] node_near_planes;
  logic [2:0][31:0] node_far_planes;
  logic [2:0][23:0] node_scale_significand;
  logic [2:0][25:0] node_scale_triple;
  logic [2:0]       node_scale_zero;
  logic [2:0]       node_parallel;
  logic [2:0][34:0] node_near_window;
  logic [2:0]       node_near_base_frame;
  logic [2:0][4:0]  node_near_frame_shift;
  logic [2:0][31:0] node_near_base;
  logic [2:0][9:0]  node_near_base_offset;
  logic [2:0][34:0] node_far_window;
  logic [2:0]       node_far_base_frame;
  logic [2:0][4:0]  node_far_frame_shift;
  logic [2:0][31:0] node_far_base;
  logic [2:0][9:0]  node_far_base_offset;
  logic [2:0]       node_scale_sign;
  logic [2:0][9:0]  node_scale_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_near_planes <= '0;
      node_far_planes <= '0;
      node_scale_significand <= '0;
      node_scale_triple <= '0;
      node_scale_zero <= '0;
      node_parallel <= '0;
      node_near_window <= '0;
      node_near_base_frame <= '0;
      node_near_frame_shift <= '0;
      node_near_base <= '0;
      node_near_base_offset <= '0;
      node_far_window <= '0;
      node_far_base_frame <= '0;
      node_far_frame_shift <= '0;
      node_far_base <= '0;
      node_far_base_offset <= '0;
      node_scale_sign <= '0;
      node_scale_offset <= '0;
    end else begin
      if (setup_tag[4].valid) begin
        node_near_planes[setup_tag[4].axis] <= setup_near[4];
        node_far_planes[setup_tag[4].axis] <= setup_far[4];
      end
      if (setup_tag[5].valid) begin
        node_scale_significand[setup_tag[5].axis] <= scale_significand;
        node_scale_triple[setup_tag[5].axis] <= scale_triple;
        node_scale_zero[setup_tag[5].axis] <= scale_zero;
        node_parallel[setup_tag[5].axis] <= parallel;
      end
      if (setup_tag[6].valid) begin
        node_near_base_frame[setup_tag[6].axis] <= near_base_frame;
        node_near_frame_shift[setup_tag[6].axis] <= near_frame_shift;
        node_far_base_frame[setup_tag[6].axis] <= far_base_frame;
        node_far_frame_shift[setup_tag[6].axis] <= far_frame_shift;
      end
      if (setup_tag[7].valid) begin
        node_near_window[setup_tag[7].axis] <= near_window;
        node_near_base[setup_tag[7].axis] <= near_base;
        node_near_base_offset[setup_tag[7].axis] <= near_base_offset;
        node_far_window[setup_tag[7].axis] <= far_window;
        node_far_base[setup_tag[7].axis] <= far_base;
        node_far_base_offset[setup_tag[7].axis] <= far_base_offset;
        node_scale_sign[setup_tag[7].axis] <= scale_sign;
        node_scale_offset[setup_tag[7].axis] <= scale_offset;
      end
    end
  end

  // issue the present children in slot order, LANES a cycle
  typedef struct packed {
    logic [LANES-1:0]       valid;
    logic [LANES-1:0][1:0]  slot;
    logic                   last;
    logic [INDEX_WIDTH-1:0] index;
  } issue_t;

  localparam int ISSUE_STAGES = 10;

  logic                   issue_active;
  logic [3:0]             issue_remaining;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic [3:0]             issue_left;
  issue_t                 issue_now;
  issue_t                 issue [1:ISSUE_STAGES-1];

  always_comb begin
    issue_now = '0;
    issue_left = issue_remaining;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 3; slot >= 0; slot--) begin
        if (issue_left[slot]) begin
          issue_now.valid[lane] = issue_active;
          issue_now.slot[lane] = 2'(slot);
        end
      end
      if (issue_now.valid[lane]) begin
        issue_left[issue_now.slot[lane]] = 1'b0;
      end
    end
    issue_now.last = issue_active & (issue_left == 4'd0);
    issue_now.index = issue_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_remaining <= '0;
      issue_index <= '0;
    end else if (setup_tag[4].valid && setup_tag[4].axis == 2'd0) begin
      issue_active <= 1'b1;
      issue_remaining <= setup_tag[4].present;
      issue_index <= setup_tag[4].index;
    end else begin
      issue_active <= issue_active & ~issue_now.last;
      issue_remaining <= issue_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < ISSUE_STAGES; stage++) begin
        issue[stage] <= '0;
      end
    end else begin
      issue[1] <= issue_now;
      for (int stage = 2; stage < ISSUE_STAGES; stage++) begin
        issue[stage] <= issue[stage-1];
      end
    end
  end

  // planes of the issued children, axis a taken a cycles after axis 0
  logic [LANES-1:0][2:0][7:0] child_near_plane;
  logic [LANES-1:0][2:0][7:0] child_far_plane;
  issue_t                     axis_issue [3];

  assign axis_issue[0] = issue_now;
  assign axis_issue[1] = issue[1];
  assign axis_issue[2] = issue[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_near_plane <= '0;
      child_far_plane <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axis = 0; axis < 3; axis++) begin
          child_near_plane[lane][axis] <= node_near_planes[axis][8*axis_issue[axis].slot[lane] +: 8];
          child_far_plane[lane][axis] <= node_far_planes[axis][8*axis_issue[axis].slot[lane] +: 8];
        end
      end
    end
  end

  // box tests
  localparam int RANGE_STAGE = 6;
  localparam int RESULT_STAGE = 9;

  logic [LANES-1:0][31:0] tested_entry;
  logic [LANES-1:0]       tested_hit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rtu_box_tester u_tester (
      .clk              (clk),
      .rst_n            (rst_n),
      .near_plane       (child_near_plane[lane]),
      .far_plane        (child_far_plane[lane]),
      .scale_significand(node_scale_significand),
      .scale_triple     (node_scale_triple),
      .scale_zero       (node_scale_zero),
      .parallel         (node_parallel),
      .near_window      (node_near_window),
      .near_base_frame  (node_near_base_frame),
      .near_frame_shift   (node_near_frame_shift),
      .near_base        (node_near_base),
      .near_base_offset (node_near_base_offset),
      .far_window       (node_far_window),
      .far_base_frame   (node_far_base_frame),
      .far_frame_shift    (node_far_frame_shift),
      .far_base         (node_far_base),
      .far_base_offset  (node_far_base_offset),
      .scale_sign       (node_scale_sign),
      .scale_offset     (node_scale_offset),
      .t_min            (ring_t_min[issue[RANGE_STAGE].index]),
      .t_max            (ring_t_max[issue[RANGE_STAGE].index]),
      .entry            (tested_entry[lane]),
      .hit              (tested_hit[lane])
    );
  end

  // the head record's slot offsets are taken in the cycle of the node's last
  // test result, one cycle ahead of the sort
  logic [3:0]       finish_leaf;
  logic [15:0]      finish_count;
  logic [3:0][5:0]  offset;
  logic [3:0]       finish_present;
  logic [3:0][5:0]  finish_offset;
  logic [3:0]       head_leaf;
  logic [15:0]      head_count;

  // the node before may still hold the head of the records in this cycle
  assign finish_leaf = ring_leaf[issue[RESULT_STAGE].index];
  assign finish_count = ring_count[issue[RESULT_STAGE].index];
  assign head_leaf = ring_leaf[read_index];
  assign head_count = ring_count[read_index];

  // inner children are contiguous, leaf primitives likewise
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      offset[slot] = 6'd0;
      for (int lower = 0; lower < slot; lower++) begin
        if (ring_present[issue[RESULT_STAGE].index][lower] && (finish_leaf[lower] == finish_leaf[slot])) begin
          offset[slot] = offset[slot] + (finish_leaf[slot] ? {2'b00, finish_count[4*lower +: 4]} : 6'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_present <= '0;
      finish_offset <= '0;
    end else if (issue[RESULT_STAGE].last) begin
      finish_present <= ring_present[issue[RESULT_STAGE].index];
      finish_offset <= offset;
    end
  end

  // order the children and return the node
  logic         complete;
  logic [127:0] sorted_entry;
  logic [3:0]   sorted_hit;
  logic [7:0]   sorted_order;

  rtu_child_sorter #(
    .BOX_TESTS_PER_CYCLE(LANES)
  ) u_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .result_valid(issue[RESULT_STAGE].valid),
    .result_slot (issue[RESULT_STAGE].slot),
    .result_entry(tested_entry),
    .result_hit  (tested_hit),
    .result_last (issue[RESULT_STAGE].last),
    .complete    (complete),
    .present     (finish_present),
    .sorted_entry(sorted_entry),
    .sorted_hit  (sorted_hit),
    .sorted_order(sorted_order)
  );

  assign release_node = complete;

  logic [3:0][31:0] child;
  logic [15:0]      count;

  for (genvar slot = 0; slot < 4; slot++) begin : g_child
    logic [31:0] base;
    logic [31:0] index;

    assign base = head_leaf[slot] ? ring_leaf_base[read_index] : {6'd0, ring_inner_base[read_index]};

    rtu_prefix_adder #(
      .WIDTH(32)
    ) u_index (
      .a       (base),
      .b       ({26'd0, finish_offset[slot]}),
      .carry_in(1'b0),
      .sum     (index)
    );

    // an inner index wraps within its 26 bits
    assign child[slot] = !finish_present[slot] ? 32'd0 : head_leaf[slot] ? index : {6'd0, index[25:0]};
    assign count[4*slot +: 4] = (finish_present[slot] && head_leaf[slot]) ? head_count[4*slot +: 4] : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_context <= '0;
      out_present <= '0;
      out_leaf <= '0;
      out_child <= '0;
      out_count <= '0;
      out_parent <= '0;
      out_parent_slot <= '0;
      out_is_root <= 1'b0;
    end else begin
      out_valid <= complete;
      if (complete) begin
        out_context <= ring_context[read_index];
        out_present <= finish_present;
        out_leaf <= head_leaf;
        out_child <= child;
        out_count <= count;
        out_parent <= ring_parent[read_index];
        out_parent_slot <= ring_parent_slot[read_index];
        out_is_root <= ring_root[read_index];
      end
    end
  end

  assign out_entry = sorted_entry;
  assign out_hit = sorted_hit;
  assign out_order = sorted_order;

endmodule
