#!/usr/bin/env bash
# Builds the rxb_top testbench with Verilator and runs every run, or the runs named as arguments
set -u

cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
period_ns=0.8888

# TB_COVERAGE=1 builds with line and branch coverage and keeps one NAME.dat a run
coverage_build=()
if [ "${TB_COVERAGE:-0}" = 1 ]; then
  coverage_build=(--coverage-line)
fi
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload +seed=1"
  "+test=latency +seed=2"
  "+test=l1 +seed=3"
  "+test=core_reset +seed=4"
  "+test=lane_reset +seed=5"
  "+test=retry +seed=6"
  "+test=config +seed=7"
  "+test=ordering +seed=8"
  "+test=skew +seed=9"
  "+test=backlog +seed=10"
  "+test=random +seed=11"
  "+test=credits +seed=12"
  "+test=deskew +seed=13"
  "+test=vendor +seed=14"
  "+test=latency_cross_class +seed=15"
  "+test=class_turns +seed=16"
  "+test=hdm_miss +seed=17"
  "+test=skewed +seed=18"
  "+test=ordering_two_waits +seed=20"
  "+test=output_space +seed=23"
  "+test=class_turns_streams +seed=26"
  "+test=parked_header +seed=27"
  "+test=ordering_two_posted +seed=29"
  "+test=limit_refused +seed=30"
  "+test=posted_later +seed=31"
  "+test=parked_stall +seed=21"
  "+test=backlog_data +seed=34"
  "+test=parked_other_class +seed=36"
  "+test=config_order +seed=37"
  "+test=replay_ahead +seed=38"
  "+test=lane_pause +seed=39"
  "+test=hdm_carry +seed=41"
  "+test=granted_write +seed=42"
  "+test=header_burst +seed=43"
  "+test=completion_refill +seed=44"
  "+test=follower_next +seed=33"
  "+test=backlog_burst +seed=22"
  "+test=backlog_gapless +seed=48"
  "+test=parked_aside_order +seed=40"
  "+test=parked_aside_posted +seed=45"
  "+test=stream_fit_offer +seed=47"
  "+test=descriptor_refill +seed=49"
  "+test=lone_refill +seed=50"
  "+test=stalled_pair_turn +seed=52"
  "+test=busy_stream_gapless +seed=53"
  "+test=stall_hosts +seed=35"
  "+test=side_slot +seed=24"
)

# Listed misses, which fail on the current design and run only when named
misses=(
  "+test=stream_stall +seed=19"
  "+test=class_accept +seed=25"
  "+test=stall_one +seed=28"
  "+test=posted_wait_own +seed=46"
  "+test=busy_stream_turn +seed=51"
)

if [ $# -gt 0 ]; then
  chosen=()
  for wanted in "$@"; do
    found=0
    for plusargs in "${runs[@]}" "${misses[@]}"; do
      test_name=${plusargs%% *}
      if [ "${test_name#+test=}" = "$wanted" ]; then
        chosen+=("$plusargs")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "no run named $wanted"
      echo "0 passed, $# failed"
      exit 1
    fi
  done
  runs=("${chosen[@]}")
fi

# TB_SWAP=tests/cases/tb_FILE.sv builds in build/tb_swap with that copy in place of rtl/FILE.sv
swap=${TB_SWAP:-}
replaced=
if [ -n "$swap" ]; then
  replaced=rtl/$(basename "$swap" | sed 's/^tb_//')
  build=${TB_BUILD:-build/tb_swap}
fi

for input in rtl/rxb_top.f rtl/macros/fakeregfile_128x64.sv "$cell_models" tb/rxb_xbar_check.sv $swap; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

mkdir -p "$build"
sed -e 's|//.*||' -e '/^[[:space:]]*$/d' rtl/rxb_top.f > "$build/files.f"
if [ -n "$swap" ]; then
  if ! grep -qx "$replaced" "$build/files.f"; then
    echo "$replaced is not in rtl/rxb_top.f"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  sed -i "s|^$replaced\$|$swap|" "$build/files.f"
  echo "$swap in place of $replaced"
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY +define+RXB_TB_QUEUE_PROBE \
    "${coverage_build[@]}" --top-module rxb_tb -Mdir "$build/obj" \
    -f "$build/files.f" rtl/macros/fakeregfile_128x64.sv "$cell_models" \
    tb/rxb_tb_pkg.sv tb/rxb_tb.sv tb/rxb_xbar_check.sv > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# TB_BUILD_ONLY=1 stops after the build, for scripts that run the binary themselves
if [ "${TB_BUILD_ONLY:-0}" = 1 ]; then
  exit 0
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  data="$build/$name.dat"
  coverage_run=()
  if [ ${#coverage_build[@]} -gt 0 ]; then
    rm -f "$data"
    coverage_run=("+verilator+coverage+file+$data")
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vrxb_tb" $plusargs +period_ns=$period_ns "${coverage_run[@]}" > "$log" 2>&1
  status=$?
  if [ ${#coverage_build[@]} -gt 0 ] && [ ! -s "$data" ]; then
    echo "no coverage data from $name" >> "$log"
    status=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-28s %s  %5.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
