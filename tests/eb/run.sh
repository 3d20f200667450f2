#!/bin/sh
# Elastic-buffer unit bench over pointer crossing delays and seeds; EB_SOURCE selects another copy of the buffer
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${EB_WORK:-$root/build/eb_bench}
source=${EB_SOURCE:-$root/rtl/rxb_lane_eb.sv}
threads=${THREADS:-4}

# Bound on each Gray pointer crossing, in ps. The last pair runs both crossings at it.
bound_ps=${EB_BOUND_PS:-400}

pairs="0/0 121/130 150/150 161/229 170/170 $bound_ps/$bound_ps"
seeds="1 2 3"
depths="6 8 10"
phases="0 1 2 3"
cases=$(( $(echo $pairs | wc -w) * $(echo $seeds | wc -w) * $(echo $depths | wc -w) * $(echo $phases | wc -w) ))

rm -rf "$work"
mkdir -p "$work"

# Delayed copy of the buffer
# Each pointer bus reaches its first synchronizer stage through a transport delay set by the
# bench, so a bus that changes again within the delay still delivers every code in turn.
delayed=$work/rxb_lane_eb_delayed.sv
awk '
  BEGIN { print "`timescale 1ps / 100fs" }
  /rxb_sync/ && !declared {
    print "  realtime write_delay = 0.0;"
    print "  realtime read_delay = 0.0;"
    print "  logic [$bits(wr_ptr_gray)-1:0] wr_ptr_late;"
    print "  logic [$bits(rd_ptr_gray)-1:0] rd_ptr_late;"
    print ""
    declared = 1
  }
  /\.data_in *\( *wr_ptr_gray *\)/ { sub(/wr_ptr_gray/, "wr_ptr_late"); connected++ }
  /\.data_in *\( *rd_ptr_gray *\)/ { sub(/rd_ptr_gray/, "rd_ptr_late"); connected++ }
  /^endmodule/ {
    print "  initial forever begin"
    print "    @(wr_ptr_gray);"
    print "    fork"
    print "      automatic logic [$bits(wr_ptr_gray)-1:0] code = wr_ptr_gray;"
    print "      #(write_delay) wr_ptr_late = code;"
    print "    join_none"
    print "  end"
    print ""
    print "  initial forever begin"
    print "    @(rd_ptr_gray);"
    print "    fork"
    print "      automatic logic [$bits(rd_ptr_gray)-1:0] code = rd_ptr_gray;"
    print "      #(read_delay) rd_ptr_late = code;"
    print "    join_none"
    print "  end"
    print ""
  }
  { print }
  END { exit connected == 2 ? 0 : 1 }
' "$source" > "$delayed"
if [ $? -ne 0 ]; then
  echo "$source: the pointer buses into u_wr_ptr_sync and u_rd_ptr_sync were not found"
  echo "0 passed, $cases failed"
  exit 1
fi

if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module rxb_lane_eb_tb --Mdir "$work" -o eb_bench \
     "$root/rtl/rxb_sync.sv" "$delayed" "$root/tests/eb/rxb_lane_eb_tb.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "bench did not build"
  echo "0 passed, $cases failed"
  exit 1
fi

# One line a buffer for every pair of delays and seed
passed=0
failed=0
for pair in $pairs; do
  write_delay=${pair%/*}
  read_delay=${pair#*/}
  for seed in $seeds; do
    log="$work/delays${write_delay}_${read_delay}_seed$seed.log"
    "$work/eb_bench" +verilator+seed+$seed +verilator+quiet \
      +write_delay=$write_delay +read_delay=$read_delay > "$log" 2>&1
    for depth in $depths; do
      for phase in $phases; do
        case_name="delays $pair ps, seed $seed, depth $depth, phase $phase"
        result=$(grep "^depth $depth phase $phase: [PF]A[SI][SL]" "$log" | head -n 1)
        case $result in
          *": PASS"*)
            passed=$((passed + 1))
            echo "PASS  $case_name"
            ;;
          *": FAIL"*)
            failed=$((failed + 1))
            first=$(grep "^depth $depth phase $phase: " "$log" | head -n 1 | sed 's/^[^:]*: //')
            echo "FAIL  $case_name: $first"
            ;;
          *)
            failed=$((failed + 1))
            echo "FAIL  $case_name: no result, $(grep -v '^- ' "$log" | tail -n 1)"
            ;;
        esac
      done
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
