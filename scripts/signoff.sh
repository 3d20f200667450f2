#!/usr/bin/env bash
# Both levels from synthesis to GDS, sign-off of each, then the project's own checks; one tally
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
threads=${THREADS:-8}
passed=0
failed=0

# step NAME COMMAND...: one step, its log in build/signoff_all, a verdict line
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# The layouts; nothing after them runs without both
step layout-port make final-port THREADS="$threads"
rm -f build/rxb_port/views/rxb_port_*.lib build/rxb_port/views/rxb_port.lef
step views-port make views-port THREADS="$threads"
step layout-top make final-top THREADS="$threads"
if [ "$failed" -gt 0 ]; then
  echo "$passed passed, $failed failed: no layout to sign off"
  exit 1
fi

# Sign-off, the partition first since the top reads its run; OPEN counts as a pass of the
# step, and the pending list says what stays open
step signoff-port signoff run -j 4 signoff/rxb_port.toml
step signoff-top signoff run -j 4 signoff/rxb_top.toml
grep -h '^SIGNOFF' "$out/signoff-port.log" "$out/signoff-top.log"

# The project's own checks
step flat-timing make flat-timing
step clock-report make clock-report
step constraints-check make constraints-check
step gray-report make gray-report
step idle-power make idle-power
step slvt-share make slvt-share
step floorplan-port make check-floorplan-port-routed
step floorplan-top make check-floorplan-top
step scan-sim make scan-sim-routed SCAN_ROUTED_PORT_DB=build/rxb_port/results/asap7/rxb_port/base/6_final.odb \
  SCAN_ROUTED_TOP_DB=build/rxb_top/5_4_fill.odb
step reset-sim make reset-sim
step coverage make coverage

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
