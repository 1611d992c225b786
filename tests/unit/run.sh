#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}
mkdir -p "$work"

rtl="$root/rtl"
models="$rtl/sim/fakeregfile_64x64.sv $rtl/sim/fakeram7_128x64.sv $rtl/sim/fakeram7_256x32.sv"
tile="$rtl/lim_ram_64x64_1r1w.sv $rtl/lim_ram_128x64.sv $rtl/lim_ram_256x32.sv \
  $rtl/lim_clock_gate.sv $rtl/lim_mult.sv $rtl/lim_bank.sv $rtl/lim_sched.sv \
  $rtl/lim_tile_cfg.sv $rtl/lim_gate.sv $rtl/lim_lane.sv $rtl/lim_tile.sv"
icg="$root/tests/unit/ICGx1_ASAP7_75t_L.sv"

status=0

run_test() {
  name=$1
  top=$2
  shift 2
  if ! verilator --binary --timing -Wno-fatal -O2 --top-module "$top" \
    --Mdir "$work/$name" -o "$name" "$@" > "$work/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $work/$name.build.log"
    status=1
    return
  fi
  "$work/$name/$name" > "$work/$name.log" 2>&1 || true
  grep -E "^(PASS|FAIL|LANES)" "$work/$name.log" || echo "FAIL $name: no verdict, see $work/$name.log"
  grep -q "^PASS" "$work/$name.log" || status=1
}

run_test lim_mult lim_mult_tb "$rtl/lim_mult.sv" "$root/tests/unit/lim_mult_tb.sv"
run_test lim_tile_lanes2 lim_tile_tb -GLANES=2 $models $tile $icg "$root/tests/unit/lim_tile_tb.sv"
run_test lim_tile_lanes1 lim_tile_tb -GLANES=1 $models $tile $icg "$root/tests/unit/lim_tile_tb.sv"

exit $status
