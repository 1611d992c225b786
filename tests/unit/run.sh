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

# TILE PINS BENCH
# The sign-off's mutant check also runs this bench. Each damaged copy stands
# for one mutant that only the tile's pins show, and must fail its test.
pins_bench="$root/tests/tile/lim_tile_pins_tb.sv"
pins_cases="$root/tests/cases/tile_pins"

build_pins() {
  binary=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -O2 --top-module lim_tile_pins_tb \
    --Mdir "$work/$binary" -o "$binary" $models "$@" $icg "$pins_bench" > "$work/$binary.build.log" 2>&1
}

if build_pins lim_tile_pins $tile; then
  for test in gap flush; do
    (cd "$root" && "$work/lim_tile_pins/lim_tile_pins" +test=$test +period_ns=0.8888) > "$work/lim_tile_pins.$test.log" 2>&1 || true
    if grep -v "^- " "$work/lim_tile_pins.$test.log" | tail -n 1 | grep -q "^BENCH PASS"; then
      echo "PASS lim_tile_pins test=$test"
    else
      echo "FAIL lim_tile_pins test=$test, see $work/lim_tile_pins.$test.log"
      status=1
    fi
  done
else
  echo "FAIL lim_tile_pins: build, see $work/lim_tile_pins.build.log"
  status=1
fi

damaged_pins() {
  case_name=$1
  file=$2
  shift 2
  mkdir -p "$work/$case_name.rtl"
  sed -f "$pins_cases/$case_name.sed" "$rtl/$file" > "$work/$case_name.rtl/$file"
  if cmp -s "$rtl/$file" "$work/$case_name.rtl/$file"; then
    echo "FAIL lim_tile_pins $case_name: the edit no longer matches $file"
    status=1
    return
  fi
  if ! build_pins "pins_$case_name" $(echo $tile | sed "s|$rtl/$file|$work/$case_name.rtl/$file|"); then
    echo "FAIL lim_tile_pins $case_name: build, see $work/pins_$case_name.build.log"
    status=1
    return
  fi
  for test in "$@"; do
    (cd "$root" && "$work/pins_$case_name/pins_$case_name" +test=$test +period_ns=0.8888) > "$work/pins_$case_name.$test.log" 2>&1 || true
    if grep -q "^BENCH FAIL $test:" "$work/pins_$case_name.$test.log"; then
      echo "PASS lim_tile_pins $case_name fails test=$test"
    else
      echo "FAIL lim_tile_pins $case_name passes test=$test, see $work/pins_$case_name.$test.log"
      status=1
    fi
  done
}

damaged_pins flush_stuck lim_tile.sv gap
damaged_pins slot_flush_inverted lim_lane.sv gap flush

exit $status
