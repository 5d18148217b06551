#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/top/unit
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module rtu_bist_unit_tb --Mdir $out/bist -o bist_tb \
  tb/unit/top/rtu_bist_unit_tb.sv tb/unit/top/rtu_memory_under_test.sv \
  rtl/top/rtu_bist_controller.sv rtl/common/*.sv tb/macros/*.sv

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module isabelline_rtu_unit_tb --Mdir $out/top -o top_tb \
  tb/unit/top/rtu_unit_top_pkg.sv tb/unit/top/isabelline_rtu_unit_tb.sv \
  tb/unit/top/rtu_lane.sv tb/unit/top/rtu_node_cache.sv \
  rtl/top/*.sv rtl/common/*.sv tb/macros/*.sv

# every run must end with BENCH PASS
status=0
for run in "$out/bist/bist_tb" \
           "$out/bist/bist_tb +mem_fault=u_mem_c" \
           "$out/top/top_tb" \
           "$out/top/top_tb +mem_fault=u_lane2.u_stack_mem1 +expect_fail=800" \
           "$out/top/top_tb +mem_fault=g_bank[3].g_half[1] +expect_fail=8000000"; do
  if $run | tail -n 20 | grep -q '^BENCH PASS'; then
    echo "pass: $run"
  else
    echo "FAIL: $run"
    status=1
  fi
done
exit $status
