#!/bin/sh
# Build the elastic-buffer unit bench and run it with three seeds; EB_SOURCE selects another copy of the buffer
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${EB_WORK:-$root/build/eb_bench}
source=${EB_SOURCE:-$root/rtl/rxb_lane_eb.sv}
threads=${THREADS:-4}

rm -rf "$work"
mkdir -p "$work"
if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module rxb_lane_eb_tb --Mdir "$work" -o eb_bench \
     "$root/rtl/rxb_sync.sv" "$source" "$root/tests/eb/rxb_lane_eb_tb.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "bench did not build"
  echo "0 passed, 3 failed"
  exit 1
fi

passed=0
failed=0
for seed in 1 2 3; do
  log="$work/seed$seed.log"
  if "$work/eb_bench" +verilator+seed+$seed +verilator+quiet > "$log" 2>&1 \
     && grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed failed:"
    grep -v -e '^- ' "$log" | tail -n 12
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
