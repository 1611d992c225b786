#!/bin/sh
# Builds and runs the top's unit tests under Verilator and elaborates lim_top.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}
mkdir -p "$work"

rtl="$root/rtl"
unit="$root/tests/unit"
passed=0
failed=0

run_test() {
  name=$1
  shift
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -O2 --top-module "$name" \
    --Mdir "$work/$name" -o "$name" "$@" > "$work/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $work/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$work/$name/$name" | tee "$work/$name.log"
  if grep -q "^PASS" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_test lim_xbar_tb "$rtl/lim_reset_stage.sv" "$rtl/lim_xbar.sv" "$unit/lim_xbar_tb.sv"

run_test lim_link_tb "$rtl/lim_pkg.sv" "$rtl/lim_sync.sv" "$rtl/lim_clock_gate.sv" \
  "$unit/ICGx1_ASAP7_75t_L.sv" "$rtl/lim_reset.sv" "$rtl/lim_link_rx.sv" \
  "$rtl/lim_link_fifo.sv" "$rtl/lim_link_core.sv" "$unit/lim_link_tb.sv"

# Warnings are logged, errors fail.
if verilator --lint-only -Wno-fatal \
  --top-module lim_top "$rtl/lim_pkg.sv" $(ls "$rtl"/*.sv | grep -v lim_pkg.sv) "$rtl"/sim/*.sv \
  "$unit/ICGx1_ASAP7_75t_L.sv" > "$work/lim_top.lint.log" 2>&1; then
  echo "PASS lim_top elaboration"
  passed=$((passed + 1))
else
  echo "FAIL lim_top elaboration, see $work/lim_top.lint.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
