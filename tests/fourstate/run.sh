#!/bin/sh
# Four-state simulation of the top in Icarus, with the SRAM models and an idle PHY.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FOURSTATE_BUILD_DIR:-$root/build/fourstate}
mkdir -p "$work"
cd "$root"
files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/lim_top.json'))['files'] if f != 'rtl/serdes_rx_phy.sv'))")
iverilog -g2012 -o "$work/fourstate.vvp" -s lim_fourstate_tb rtl/sim/*.sv tests/unit/ICGx1_ASAP7_75t_L.sv \
  tests/fourstate/serdes_rx_phy_idle.sv $files tests/fourstate/lim_fourstate_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL four-state: build"; exit 1; }
vvp -n "$work/fourstate.vvp" | tee "$work/run.log"
grep -q "^PASS four-state" "$work/run.log"
