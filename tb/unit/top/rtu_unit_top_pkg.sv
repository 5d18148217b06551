package rtu_unit_top_pkg;

  // rays of each tag held by a lane model, for the one-ray-a-tag check
  int tag_in_lane [256];
  int lane_errors;
  int invalidate_pulses;
  logic cache_busy = 1'b0;
  logic [3:0] lane_stall = '0;

endpackage
