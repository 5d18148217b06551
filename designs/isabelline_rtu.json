{
  "top": "isabelline_rtu",
  "files": [
    "rtl/common/rtu_bist_collar.sv",
    "rtl/common/rtu_clock_gate.sv",
    "rtl/common/rtu_mem_2p_128x64.sv",
    "rtl/common/rtu_mem_2p_64x64.sv",
    "rtl/common/rtu_mem_sp_32x46.sv",
    "rtl/common/rtu_mem_sp_64x256.sv",
    "rtl/lane/rtu_box_tester.sv",
    "rtl/lane/rtu_carry_prefix.sv",
    "rtl/lane/rtu_carry_save_tree.sv",
    "rtl/lane/rtu_child_sorter.sv",
    "rtl/lane/rtu_compound_adder.sv",
    "rtl/lane/rtu_fp_difference.sv",
    "rtl/lane/rtu_fp_product_pair.sv",
    "rtl/lane/rtu_group_carry.sv",
    "rtl/lane/rtu_jam_shifter.sv",
    "rtl/lane/rtu_lane.sv",
    "rtl/lane/rtu_lane_feed.sv",
    "rtl/lane/rtu_lane_float_less.sv",
    "rtl/lane/rtu_lane_leaf_unit.sv",
    "rtl/lane/rtu_lane_node_buffer.sv",
    "rtl/lane/rtu_lane_result.sv",
    "rtl/lane/rtu_lane_round_robin.sv",
    "rtl/lane/rtu_lane_scheduler.sv",
    "rtl/lane/rtu_lane_slot_table.sv",
    "rtl/lane/rtu_magnitude_adder.sv",
    "rtl/lane/rtu_node_setup.sv",
    "rtl/lane/rtu_node_test.sv",
    "rtl/lane/rtu_normalizer.sv",
    "rtl/lane/rtu_plane_multiplier.sv",
    "rtl/lane/rtu_prefix_adder.sv",
    "rtl/lane/rtu_slab_bound.sv",
    "rtl/lane/rtu_slab_frame.sv",
    "rtl/node_cache/rtu_node_cache.sv",
    "rtl/node_cache/rtu_node_cache_arbiter.sv",
    "rtl/node_cache/rtu_node_cache_bank.sv",
    "rtl/node_cache/rtu_node_cache_fill.sv",
    "rtl/node_cache/rtu_node_cache_l1_request.sv",
    "rtl/node_cache/rtu_node_cache_lane_output.sv",
    "rtl/node_cache/rtu_node_cache_mshr.sv",
    "rtl/node_cache/rtu_node_cache_tag_memory.sv",
    "rtl/top/isabelline_rtu.sv",
    "rtl/top/rtu_axi_slave.sv",
    "rtl/top/rtu_bist_controller.sv",
    "rtl/top/rtu_command_unit.sv",
    "rtl/top/rtu_distance_broadcast.sv",
    "rtl/top/rtu_leaf_arbiter.sv",
    "rtl/top/rtu_ray_dispatch.sv",
    "rtl/top/rtu_registers.sv",
    "rtl/top/rtu_reset_pipeline.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/traverse.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_32x46",
    "rtu_lane",
    "rtu_node_cache"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isabelline_rtu/setup.tcl",
    "sdc": [
      "constraints/isabelline_rtu.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isabelline_rtu_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_32x46.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/top/rtu_tb_axi_master.sv",
      "tb/top/rtu_tb_l1.sv",
      "tb/top/rtu_tb_monitor.sv",
      "tb/top/rtu_tb_primitive.sv",
      "tb/top/rtu_tb_shader.sv",
      "tb/top/isabelline_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=directed",
      "+test=overflow",
      "+test=workload",
      "+test=random +seed=7",
      "+test=errors +then=stray_distance",
      "+test=bist",
      "+test=bist_fault +mem_fault=u_lane2.u_state_mem +bist_expect=00000200",
      "+test=bist_fault +mem_fault=u_bank3.u_tag_mem +bist_expect=02000000",
      "+test=bist_fault +mem_fault=dut. +bist_expect=0fffffff",
      "+test=invalidate +then=set_clash",
      "+test=resets +then=reset_entry",
      "+test=reset_sweep +then=read_across_reset,write_across_reset"
    ]
  }
}
