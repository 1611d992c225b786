#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
# The first netlist holds the top module, and any others the blocks that it
# instantiates.
[ $# -gt 0 ] || set -- "$root/build/lim_tile/results/asap7/lim_tile/base/6_final.v"
work=${SCAN_BUILD_DIR:-$root/build/scan/$(basename "$1" .v)}
kit=${SCAN_LIBERTY_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
corner=${SCAN_CORNER:-TT}
macros="$kit/fakeregfile_64x64.lib $kit/fakeram7_128x64.lib $kit/fakeram7_256x32.lib ${SCAN_MACRO_LIBS:-}"
holds=${SCAN_HOLD:-"scan_en=1 scan_mode=1 *rst_n=1"}
synchronizers=${SCAN_EXCLUDE:-"*u_sync*"}

fail() {
  echo "FAIL scan: $1"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "no netlist at $netlist"
done
rm -rf "$work/liberty" "$work/netlist" "$work/pruned" "$work/obj"
rm -f "$work/chains.json" "$work/scan_dut.svh" "$work/simulation.log"
mkdir -p "$work/liberty" "$work/netlist" "$work/pruned"

# RUN-TIME COPIES
# The kit ships most of its Liberty compressed, and Yosys reads plain text.
cells=""
for threshold in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$kit"/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no $group $threshold Liberty at corner $corner in $kit"
    copy=$work/liberty/$(basename "$library" .gz)
    zcat -f "$library" > "$copy" || fail "cannot read $library"
    cells="$cells $copy"
  done
done
blocks=""
for library in $macros; do
  [ -s "$library" ] || fail "no macro Liberty at $library"
  cp "$library" "$work/liberty/"
  blocks="$blocks $work/liberty/$(basename "$library")"
done
# The routed top and tile netlists share a name, so the copies are numbered.
netlists=""
pruned=""
count=0
for netlist in "$@"; do
  count=$((count + 1))
  copy=${count}_$(basename "$netlist")
  cp "$netlist" "$work/netlist/$copy"
  netlists="$netlists $work/netlist/$copy"
  pruned="$pruned $work/pruned/$copy"
done

# CELL MODELS
# read_liberty leaves out the clock gates, so each of them gets a wrapper of
# the latch model. The macros keep only their ports, outputs held low.
script=""
for library in $cells; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not read the cell Liberty, see $work/cells.log"
yosys -q -l "$work/macros.log" -p "read_liberty -lib $blocks; setattr -mod -unset blackbox =*;
  setundef -zero -undriven; write_verilog -noattr $work/macros.v" > /dev/null 2>&1 \
  || fail "Yosys could not read the macro Liberty, see $work/macros.log"
awk '/^ *cell *\(/ { gsub(/.*\( *| *\).*/, ""); name = $0 }
     /clock_gating_integrated_cell *: *"?latch_posedge_precontrol/ { print name }' $cells | sort -u |
  while read -r gate; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_clock_gate gate (.*);\nendmodule\n\n' "$gate"
  done > "$work/clock_gates.v"
[ -s "$work/clock_gates.v" ] || fail "no clock gate found in the cell Liberty"

# CHAIN TRACE
python3 "$here/chains.py" trace --netlist $netlists \
  --models "$work/cells.v" "$work/clock_gates.v" "$work/macros.v" \
  --hold "$holds" --exclude "$synchronizers" --result "$work/chains.json" --header "$work/scan_dut.svh" \
  --pruned "$work/pruned" || exit 1

# SHIFT SIMULATION
# The run lasts well under a second, so the build is kept cheap. Verilator's
# scoped data-flow pass alone took most of a minute on the top's flat netlist.
if verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -fno-dfg-scoped -MAKEFLAGS OPT_FAST=-O0 \
    --top-module scan_tb --Mdir "$work/obj" -o scan_tb -I"$work" \
    "$here/clock_gate.sv" "$work/cells.v" "$work/clock_gates.v" "$work/macros.v" \
    $pruned "$here/scan_tb.sv" > "$work/build.log" 2>&1; then
  "$work/obj/scan_tb" > "$work/simulation.log" 2>&1 || echo "simulation stopped, see $work/simulation.log"
else
  echo "Verilator build failed, see $work/build.log"
  grep -m 1 "^%Error" "$work/build.log"
fi

python3 "$here/chains.py" verdict --result "$work/chains.json" --simulation "$work/simulation.log"
