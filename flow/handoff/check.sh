#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT" || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
HANDOFF_DIR=$(cd "${HANDOFF_DIR:-build/handoff}" 2> /dev/null && pwd) || { echo "handoff-check: no folder ${HANDOFF_DIR:-build/handoff}"; exit 1; }
CHECK_OUT=${CHECK_OUT:-$HANDOFF_DIR/work/check}
HANDOFF_CHECKS=${HANDOFF_CHECKS:-views tile_func tile_shift top_func top_shift tile_supply top_supply gds phy_model}
CHECK_JOBS=${CHECK_JOBS:-4}
CHECK_TIMEOUT=${CHECK_TIMEOUT:-900}
KLAYOUT_PYTHON=${PYTHON_EXE:-python3}
mkdir -p "$CHECK_OUT" || exit 1

for tool in openroad sta verilator timeout "$KLAYOUT_PYTHON"; do
  command -v "$tool" > /dev/null || { echo "handoff-check: no $tool on the path"; exit 1; }
done

# KIT VIEWS
# The tile flow's lists: three threshold voltages and the three memories.
kit() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$ROOT/flow/lim_tile/config.mk" \
    WORK_HOME="$CHECK_OUT/orfs" "print-$1" 2> /dev/null | sed -n "s/^$1: //p"
}
KIT_SS=$(kit SLOW_LIB_FILES)
KIT_FF=$(kit FAST_LIB_FILES)
KIT_TT="$(kit TC_NLDM_LIB_FILES) $(kit ADDITIONAL_LIBS)"
TECH_LEF=$(kit TECH_LEF)
KIT_LEFS="$TECH_LEF $(kit SC_LEF) $(kit ADDITIONAL_LEFS)"
for list in "$KIT_SS" "$KIT_TT" "$KIT_FF" "$TECH_LEF"; do
  [ -n "$list" ] || { echo "handoff-check: the flow gives no kit views"; exit 1; }
done

tile=$HANDOFF_DIR/lim_tile
top=$HANDOFF_DIR/lim_top
phy=$HANDOFF_DIR/serdes_rx_phy

# PARTS
# Each reads its views once, with the tool that uses them.
run_part() {
  local part=$1
  local name=handoff_$part
  case $part in
    views)
      CHECK_NAME=$name CHECK_VIEWS=$HANDOFF_DIR CHECK_TECH_LEF=$TECH_LEF \
        timeout "$CHECK_TIMEOUT" openroad -no_init -no_splash -exit flow/handoff/check_views.tcl ;;
    tile_func)
      CHECK_NAME=$name CHECK_LEVEL=lim_tile CHECK_CORNERS="ss tt ff" CHECK_OUT=$CHECK_OUT \
        CHECK_LIBS_ss="$KIT_SS" CHECK_LIBS_tt="$KIT_TT" CHECK_LIBS_ff="$KIT_FF" \
        CHECK_NETLIST=$tile/lim_tile.v CHECK_SDC=$tile/lim_tile_func.sdc \
        CHECK_SPEF_ss=$tile/lim_tile_ss.spef CHECK_SPEF_tt=$tile/lim_tile_tt.spef CHECK_SPEF_ff=$tile/lim_tile_ff.spef \
        timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -exit flow/handoff/check_netlist.tcl ;;
    tile_shift)
      CHECK_NAME=$name CHECK_LEVEL=lim_tile CHECK_CORNERS=ss CHECK_OUT=$CHECK_OUT CHECK_LIBS_ss="$KIT_SS" \
        CHECK_NETLIST=$tile/lim_tile.v CHECK_SDC=$tile/lim_tile_shift.sdc \
        timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -exit flow/handoff/check_netlist.tcl ;;
    top_func)
      CHECK_NAME=$name CHECK_LEVEL=lim_top CHECK_CORNERS="ss tt ff" CHECK_OUT=$CHECK_OUT \
        CHECK_LIBS_ss="$KIT_SS $tile/lim_tile_ss.lib $phy/serdes_rx_phy_ss.lib" \
        CHECK_LIBS_tt="$KIT_TT $tile/lim_tile_tt.lib $phy/serdes_rx_phy_tt.lib" \
        CHECK_LIBS_ff="$KIT_FF $tile/lim_tile_ff.lib $phy/serdes_rx_phy_ff.lib" \
        CHECK_NETLIST=$top/lim_top.v CHECK_SDC=$top/lim_top_func.sdc \
        CHECK_SPEF_ss=$top/lim_top_ss.spef CHECK_SPEF_tt=$top/lim_top_tt.spef CHECK_SPEF_ff=$top/lim_top_ff.spef \
        timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -exit flow/handoff/check_netlist.tcl ;;
    top_shift)
      CHECK_NAME=$name CHECK_LEVEL=lim_top CHECK_CORNERS=ss CHECK_OUT=$CHECK_OUT \
        CHECK_LIBS_ss="$KIT_SS $tile/lim_tile_ss.lib $phy/serdes_rx_phy_ss.lib" \
        CHECK_NETLIST=$top/lim_top.v CHECK_SDC=$top/lim_top_shift.sdc \
        timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -exit flow/handoff/check_netlist.tcl ;;
    tile_supply)
      timeout "$CHECK_TIMEOUT" python3 flow/handoff/check_supply.py --name $name --level lim_tile \
        --netlist "$tile/lim_tile.pg.v" --plain "$tile/lim_tile.v" --supplies VDD VSS --lef $KIT_LEFS ;;
    top_supply)
      timeout "$CHECK_TIMEOUT" python3 flow/handoff/check_supply.py --name $name --level lim_top \
        --netlist "$top/lim_top.pg.v" --plain "$top/lim_top.v" --supplies VDD VSS VDDA \
        --lef $KIT_LEFS "$tile/lim_tile.lef" "$phy/serdes_rx_phy.lef" ;;
    gds)
      timeout "$CHECK_TIMEOUT" "$KLAYOUT_PYTHON" flow/handoff/check_gds.py --name $name "$HANDOFF_DIR" lim_tile lim_top ;;
    phy_model)
      timeout "$CHECK_TIMEOUT" python3 flow/handoff/check_model.py --name $name "$HANDOFF_DIR" ;;
    *)
      echo "CHECK $name FAIL: no such part"
      return 1 ;;
  esac
}

# VERDICT
# A part passes only when its tool ended well, its script read to the end and
# no object of a view was left unmatched. Warnings of other kinds stay in the
# log, such as the kit's SS and FF libraries disagreeing on a cell's arcs.
unmatched="((pin|port|net|instance|cell|clock|lib cell|lib pin) '[^']*' not found|no valid objects|\.spef line)"
verdict() {
  local part=$1 status=$2
  local name=handoff_$part log=$CHECK_OUT/$part.log
  local problems=0 error
  grep "^CHECK $name " "$log" | grep -v "read to the end$"
  grep "^CHECK $name FAIL" -q "$log" && problems=1
  if grep -Eq "^(Warning|\[WARNING).*$unmatched" "$log"; then
    echo "CHECK $name FAIL: $(grep -Ec "^(Warning|\[WARNING).*$unmatched" "$log") unmatched objects, first: $(grep -Em1 "^(Warning|\[WARNING).*$unmatched" "$log")"
    problems=1
  fi
  if [ "$status" -eq 124 ]; then
    echo "CHECK $name FAIL: timed out after $CHECK_TIMEOUT s"
    problems=1
  elif [ "$status" -ne 0 ]; then
    error=$(grep -Em1 '^(Error|\[ERROR)' "$log")
    echo "CHECK $name FAIL: exit $status${error:+, $error}"
    problems=1
  elif ! grep -q "^CHECK $name read to the end$" "$log"; then
    echo "CHECK $name FAIL: the script did not read to the end, see $log"
    problems=1
  fi
  if [ $problems -eq 0 ]; then
    echo "CHECK $name PASS"
  fi
  return $problems
}

for part in $HANDOFF_CHECKS; do
  while [ "$(jobs -rp | wc -l)" -ge "$CHECK_JOBS" ]; do
    wait -n
  done
  ( begin=$(date +%s)
    run_part "$part" > "$CHECK_OUT/$part.log" 2>&1
    echo $? > "$CHECK_OUT/$part.status"
    echo "handoff-check: $part $(( $(date +%s) - begin )) s" >> "$CHECK_OUT/$part.log" ) &
done
wait

passed=0
failed=0
for part in $HANDOFF_CHECKS; do
  if verdict "$part" "$(cat "$CHECK_OUT/$part.status" 2> /dev/null || echo 1)"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "handoff-check: $passed passed, $failed failed"
[ $failed -eq 0 ]
