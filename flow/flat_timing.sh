#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat_timing: FAIL $*" >&2
  exit 1
}

# INPUTS
# Netlists and SPEF come from the flow's final stage, or from a sign-off run
# of either level when TILE_SIGNOFF or TOP_SIGNOFF names its folder.
TILE_RESULTS=build/lim_tile/results/asap7/lim_tile/base
TOP_RESULTS=${TOP_RESULTS:-build/lim_top/results/asap7/lim_top/base}
TILE_SIGNOFF=${TILE_SIGNOFF:-}
TOP_SIGNOFF=${TOP_SIGNOFF:-}
if [ -n "$TILE_SIGNOFF" ]; then
  TILE_NETLIST=${TILE_NETLIST:-$TILE_SIGNOFF/layout/final.v}
  TILE_SPEF_SS=${TILE_SPEF_SS:-$TILE_SIGNOFF/parasitics/SS.spef}
  TILE_SPEF_FF=${TILE_SPEF_FF:-$TILE_SIGNOFF/parasitics/FF.spef}
fi
if [ -n "$TOP_SIGNOFF" ]; then
  TOP_NETLIST=${TOP_NETLIST:-$TOP_SIGNOFF/layout/final.v}
  TOP_SPEF_SS=${TOP_SPEF_SS:-$TOP_SIGNOFF/parasitics/SS.spef}
  TOP_SPEF_FF=${TOP_SPEF_FF:-$TOP_SIGNOFF/parasitics/FF.spef}
fi
TILE_NETLIST=${TILE_NETLIST:-$TILE_RESULTS/6_final.v}
TILE_SPEF_SS=${TILE_SPEF_SS:-${TILE_SPEF:-$TILE_RESULTS/6_final.spef}}
TILE_SPEF_FF=${TILE_SPEF_FF:-${TILE_SPEF:-$TILE_RESULTS/6_final.spef}}
TOP_NETLIST=${TOP_NETLIST:-$TOP_RESULTS/6_final.v}
TOP_SPEF_SS=${TOP_SPEF_SS:-${TOP_SPEF:-$TOP_RESULTS/6_final.spef}}
TOP_SPEF_FF=${TOP_SPEF_FF:-${TOP_SPEF:-$TOP_RESULTS/6_final.spef}}

FLAT_OUT=${FLAT_OUT:-build/flat}
FLAT_MODES=${FLAT_MODES:-func shift}
FLAT_CORNERS=${FLAT_CORNERS:-ss ff}
FLAT_SDC="constraints/lim_top.sdc ${FLAT_SDC_EXTRA:-}"
FLAT_THREADS=${FLAT_THREADS:-4}
FLAT_TIMEOUT=${FLAT_TIMEOUT:-1800}
FLAT_DEVELOPMENT=${FLAT_DEVELOPMENT:-0}

# Extraction leaves a driver without parasitics only where its net has no
# wire at all. None is expected, and the limit stays at zero until a case
# is found and explained.
FLAT_ANNOTATION_LIMIT=${FLAT_ANNOTATION_LIMIT:-0}

# TOOLS AND LIBRARIES
command -v sta > /dev/null || fail "no sta on the path"
command -v timeout > /dev/null || fail "no timeout on the path"
mkdir -p "$FLAT_OUT" || fail "cannot create $FLAT_OUT"
FLAT_OUT=$(cd "$FLAT_OUT" && pwd)

# The Liberty lists are the tile flow's own, three threshold voltages and the
# three memories, so that every cell of both levels has its view.
libraries() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$ROOT/flow/lim_tile/config.mk" \
    WORK_HOME="$FLAT_OUT/orfs" "print-$1" 2> /dev/null | sed -n "s/^$1: //p"
}
SS_LIBS=$(libraries SLOW_LIB_FILES)
FF_LIBS=$(libraries FAST_LIB_FILES)
for list in "$SS_LIBS" "$FF_LIBS"; do
  for memory in fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32; do
    case "$list" in
      *"/$memory.lib"*) ;;
      *) fail "the tile flow's Liberty list has no $memory view" ;;
    esac
  done
done

for file in "$TILE_NETLIST" "$TOP_NETLIST" views/serdes_rx_phy_ss.lib views/serdes_rx_phy_ff.lib $FLAT_SDC; do
  [ -s "$file" ] || fail "missing input $file"
done
for corner in $FLAT_CORNERS; do
  case $corner in
    ss) tile_spef=$TILE_SPEF_SS top_spef=$TOP_SPEF_SS ;;
    ff) tile_spef=$TILE_SPEF_FF top_spef=$TOP_SPEF_FF ;;
    *) fail "no corner $corner" ;;
  esac
  [ -s "$tile_spef" ] || fail "missing tile SPEF $tile_spef"
  if [ "$FLAT_DEVELOPMENT" != 1 ]; then
    [ -s "$top_spef" ] || fail "missing top SPEF $top_spef (FLAT_DEVELOPMENT=1 runs without it, as no sign-off result)"
  fi
done
if [ "$FLAT_DEVELOPMENT" = 1 ]; then
  echo "flat_timing: top parasitics: none (development run), so no result of this run is a sign-off result"
fi

# SESSIONS
# One corner a session, setup and hold at SS and hold at FF. A figure that
# is missing or not a number fails the session.
value() {
  awk -v key="$2" -F ' = ' '$1 == key { print $2; found = 1 } END { exit !found }' "$1"
}
number() {
  value "$@" | grep -Ex -- '-?[0-9]+(\.[0-9]+)?'
}
negative() {
  awk -v number="$1" 'BEGIN { exit !(number < 0) }'
}

failures=0
table=""
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    name=${mode}_$corner
    case $corner in
      ss) libs=$SS_LIBS tile_spef=$TILE_SPEF_SS top_spef=$TOP_SPEF_SS checks="setup hold" ;;
      ff) libs=$FF_LIBS tile_spef=$TILE_SPEF_FF top_spef=$TOP_SPEF_FF checks="hold" ;;
    esac
    [ "$FLAT_DEVELOPMENT" = 1 ] && top_spef=""
    summary=$FLAT_OUT/$name.txt
    log=$FLAT_OUT/$name.log
    rm -f "$summary" "$FLAT_OUT/${name}"_*

    begin=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECKS="$checks" FLAT_OUT=$FLAT_OUT FLAT_LIBS="$libs" \
      FLAT_PHY_LIB=views/serdes_rx_phy_$corner.lib FLAT_TILE_NETLIST=$TILE_NETLIST \
      FLAT_TILE_SPEF=$tile_spef FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_TOP_SPEF=$top_spef \
      FLAT_SDC="$FLAT_SDC" \
      timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads "$FLAT_THREADS" -exit flow/flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - begin ))

    problems=()
    if [ $status -eq 124 ]; then
      problems+=("timed out after $FLAT_TIMEOUT s")
    elif [ $status -ne 0 ]; then
      problems+=("sta exited with $status: $(grep -m1 '^Error' "$log")")
    elif [ ! -s "$summary" ]; then
      problems+=("sta wrote no summary")
    fi

    # A SPEF that does not match its netlist warns and leaves nets out.
    spef_warnings=$(grep -c '^Warning [0-9]*: .*\.spef line' "$log")
    [ "$spef_warnings" -eq 0 ] || problems+=("$spef_warnings SPEF reader warnings, first: $(grep -m1 '^Warning [0-9]*: .*\.spef line' "$log")")

    if [ -s "$summary" ]; then
      [ "$(value "$summary" checks)" = "$checks" ] || problems+=("the summary does not hold the checks $checks")
      tiles=$(value "$summary" instances)
      [ "$(wc -w <<< "$tiles")" -eq 4 ] || problems+=("the summary does not name four tiles")
      for check in $checks; do
        row="$mode $corner $check"
        for key in worst_slack_ps tns_ps failing_endpoints; do
          figure=$(number "$summary" $check.$key) || { problems+=("$check: no $key"); figure=-; }
          row="$row $figure"
        done
        worst=$(number "$summary" $check.worst_slack_ps) && negative "$worst" &&
          problems+=("$check: worst slack $worst ps, $(value "$summary" $check.failing_endpoints) failing endpoints")
        for tile in $tiles; do
          slack=$(number "$summary" $check.boundary_slack_ps.$tile) || { problems+=("$check: no boundary slack for $tile"); slack=-; }
          row="$row $tile:$slack"
          [ "$slack" != - ] && negative "$slack" &&
            problems+=("$check: $tile port budget $slack ps, $(value "$summary" $check.boundary_failing_endpoints.$tile) failing endpoints")
        done
        table="$table$row ${seconds}s"$'\n'
      done
      owners=$tiles
      if [ "$FLAT_DEVELOPMENT" = 1 ]; then
        echo "flat_timing: $name: annotation of the top's own nets not checked (development run)"
      else
        owners="top $owners"
      fi
      for owner in $owners; do
        gaps=0
        for key in unannotated_drivers partially_annotated_drivers; do
          count=$(value "$summary" $key.$owner | grep -Ex '[0-9]+') || { problems+=("no $key for $owner"); count=0; }
          gaps=$(( gaps + count ))
        done
        [ $gaps -le "$FLAT_ANNOTATION_LIMIT" ] ||
          problems+=("$owner: $gaps drivers without complete parasitics (limit $FLAT_ANNOTATION_LIMIT), e.g. $(value "$summary" annotation_examples.$owner)")
      done
    else
      table="$table$mode $corner - no summary ${seconds}s"$'\n'
    fi

    if [ ${#problems[@]} -eq 0 ]; then
      echo "flat_timing: $name: pass in $seconds s"
    else
      failures=$(( failures + 1 ))
      for problem in "${problems[@]}"; do
        case $problem in
          setup:* | hold:*) echo "flat_timing: FAIL $name $problem" >&2 ;;
          *) echo "flat_timing: FAIL $name: $problem" >&2 ;;
        esac
      done
    fi
  done
done

# REPORT
echo "mode corner check worst_slack_ps tns_ps failing_endpoints boundary_slack_ps... time"
printf '%s' "$table"
[ "$FLAT_DEVELOPMENT" = 1 ] && echo "flat_timing: top parasitics: none (development run)"
if [ $failures -ne 0 ]; then
  echo "flat_timing: FAIL in $failures of $(( $(wc -w <<< "$FLAT_MODES") * $(wc -w <<< "$FLAT_CORNERS") )) sessions" >&2
  exit 1
fi
if [ "$FLAT_DEVELOPMENT" = 1 ]; then
  echo "flat_timing: development run passed; it is not a sign-off result"
else
  echo "flat_timing: PASS"
fi
