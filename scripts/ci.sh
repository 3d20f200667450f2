#!/usr/bin/env bash
# Landing checks in two parallel groups; prints one closing tally
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# run_step NAME COMMAND...: one check, its log in build/ci, its verdict in NAME.result
run_step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$out/$name.result"
  else
    echo "FAIL $((SECONDS - start))" > "$out/$name.result"
  fi
}

# Function: lock, design description, testbench and mutants on the RTL, line and branch
# coverage (from RTL freeze on) and the four-state reset simulation
function_checks() {
  run_step top-function signoff run signoff/rxb_top.toml -j "${FUNCTION_THREADS:-8}" \
    --only "${TOP_FUNCTION_CHECKS:-lock,design,bench,mutants}" --out "$out/signoff_top_function"
  run_step port-function signoff run signoff/rxb_port.toml --only lock,design --out "$out/signoff_port_function"
  run_step coverage make coverage
  run_step reset-sim make reset-sim
}

# Layout: elastic buffer alone, partition flow with its checks and proof, early sign-off of
# both levels, floorplan and scan targets
layout_checks() {
  local threads=${LAYOUT_THREADS:-6}
  run_step eb-unit bash tests/eb/run.sh
  run_step port-flow make check-flow-port THREADS="$threads"
  run_step port-equiv make equiv-port THREADS="$threads"
  run_step port-early make early-port THREADS="$threads"
  # The top is judged after global placement, where the scan stitch has gated its scan outputs:
  # in the synthesized netlist they still carry the partitions' chains without a delay.
  run_step top-early bash -c "make views-port global-place-top PORT_VIEW_STAGE=place THREADS=$threads && signoff run signoff/rxb_top.toml -j $threads \
    --early build/rxb_top/3_1_global_place.def --out $out/signoff_early_top"
  run_step port-floorplan make check-floorplan-port THREADS="$threads"
}

function_checks &
function_group=$!
layout_checks &
layout_group=$!
wait "$function_group" "$layout_group"

passed=0
failed=0
for step in top-function port-function coverage reset-sim eb-unit port-flow port-equiv port-early top-early port-floorplan; do
  log="$out/$step.log"
  if [ -f "$out/$step.result" ]; then
    read -r verdict seconds < "$out/$step.result"
  else
    verdict=FAIL
    seconds=0
  fi
  echo "== $step: $verdict ($seconds s)"
  grep -E '^(SIGNOFF|FIGURE|figures:|check_flow|check_floorplan)' "$log" 2>/dev/null | sed 's/^/   /'
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$log" 2>/dev/null | sed 's/^/   | /'
  fi
done

echo
echo "$passed passed, $failed failed"
((failed == 0))
