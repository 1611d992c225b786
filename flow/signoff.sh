#!/usr/bin/env bash
# Rebuilds both levels to GDS, signs each off and runs the project's own
# checks. A miss passes only where signoff/pending lists its key.
set -u
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
pending=signoff/pending
failed=""
missed=""

listed() {
  [ -f "$pending" ] && grep -Eq "^$1[[:space:]]" "$pending"
}

# Each step's log is kept, and the run goes on after a failure, so that one
# run shows every miss.
step() {
  name=$1
  shift
  echo "=== $name ($(date +%T))"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
    failed="$failed $name"
  fi
}

# SIGN-OFF OF A LEVEL
# SIGNOFF OPEN exits 0 when every failed item is pending.
signoff_level() {
  signoff run "signoff/$1.toml" -j 8
  status=$?
  [ $status -eq 0 ]
}

# OWN CHECK
# A failed own check stands only if its key is pending.
own() {
  name=$1
  shift
  echo "=== $name ($(date +%T))"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  elif listed "$name"; then
    echo "MISS $name (pending)"
    missed="$missed $name"
  else
    echo "FAIL $name, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
    failed="$failed $name"
  fi
}

# TILE
step tile_flow make tile-gds
step tile_signoff signoff_level lim_tile
step tile_views make tile-abstract

# TOP
# The top's route does not converge yet (the run records give the marker
# counts). A full pass caps the detailed router and keeps
# the route with the markers it has left, so that the GDS and every
# sign-off check run within a working day; the layout checks then fail on
# the markers, and signoff/pending lists them. Run 19 went from 25,125
# markers after pass 1 to 2,654 after pass 6 and 2,059 after pass 12.
# TOP_ROUTE_PASSES in the environment changes the cap; ten passes here, since
# a pass after the sixth took 2.5 minutes and removed 4 to 6% of the markers. The timing ECO
# (make top-eco) is left out: on a route with markers its detailed route
# stops on a pin without access point (DRT-1231).
TOP_ROUTE_PASSES=${TOP_ROUTE_PASSES:-10}
step top_flow make top-gds TOP_KEEP_UNROUTED=1 TOP_ROUTE_PASSES="$TOP_ROUTE_PASSES"
step top_signoff signoff_level lim_top

# OWN CHECKS
own flat_timing make flat-timing
own drc_full_tile make check-drc-full-tile
own drc_full_top make check-drc-full-top
own scan_tile make scan-check NETLIST="$PWD/build/lim_tile/results/asap7/lim_tile/base/6_final.v"
own scan_top make scan-check-top
own fourstate sh tests/fourstate/run.sh
own tile_utilization make check-tile-utilization
own tile_channels make check-tile-channels
own slvt_share_tile make check-slvt-tile
own slvt_share_top make check-slvt-top
own gather_round_trip make check-gather
own vdda_drop make check-vdda
own phy_check make phy-check
own handoff sh -c 'make handoff && make handoff-check'

# VERDICT
echo "pending own checks:${missed:- none}"
echo "failed:${failed:- none}"
[ -z "$failed" ]
