#!/usr/bin/env bash
# Landing checks, each run in turn; prints one closing tally
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failed_steps=()

run_step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E '^(SIGNOFF|FIGURE)' "$log" | sed 's/^/   /' || true
}

# Function: lock, design description and testbench on the RTL, with mutants
run_step top-function signoff run signoff/rxb_top.toml -j "${CI_THREADS:-12}" --only "${TOP_FUNCTION_CHECKS:-lock,design,bench,mutants}" --out "$out/signoff_top_function"
run_step port-function signoff run signoff/rxb_port.toml --only lock,design --out "$out/signoff_port_function"

# Elastic buffer at every allowed depth
run_step eb-unit bash tests/eb/run.sh

# Partition through global placement, its checks and the equivalence proof
run_step port-flow make check-flow-port
run_step port-equiv make equiv-port

# Constraints and taps, every level
run_step port-early make early-port
run_step top-early bash -c "make synth-top && signoff run signoff/rxb_top.toml -j ${CI_THREADS:-12} --early build/rxb_top/synth/rxb_top.v --out $out/signoff_early_top"

# Floorplan and scan targets on the placed partition
run_step port-floorplan make check-floorplan-port

echo
if ((failed)); then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
