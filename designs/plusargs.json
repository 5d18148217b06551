{
  "top": [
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
  ],
  "node_cache": [
    "+test=latency",
    "+test=collide",
    "+test=join",
    "+test=hot_set",
    "+test=woken_retry +then=set_clash",
    "+test=mshr_pressure",
    "+test=invalidate",
    "+test=reset",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=bist",
    "+test=bist_fault +mem_fault=u_bank2.u_data_lo_mem"
  ]
}
