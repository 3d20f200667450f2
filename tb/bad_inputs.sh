#!/usr/bin/env bash
# Runs each bad input of tests/cases/tb_bad_inputs.txt, which must end in BENCH FAIL with its message
set -u

cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
list=tests/cases/tb_bad_inputs.txt
binary=$build/obj/Vrxb_tb

if [ ! -f "$list" ]; then
  echo "missing $list"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! TB_BUILD_ONLY=1 bash tb/run.sh; then
  echo "0 passed, $(grep -cv '^#' "$list") failed"
  exit 1
fi

passed=0
failed=0
while IFS='|' read -r plusargs message; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  name=bad_$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$binary" $plusargs +period_ns=0.8888 > "$log" 2>&1
  if grep -q '^BENCH FAIL' "$log" && grep -qF "$message" "$log"; then
    passed=$((passed + 1))
    result="fails as it must"
  else
    failed=$((failed + 1))
    result="FAIL: no BENCH FAIL with '$message'"
  fi
  printf '%-60s %s\n' "$plusargs" "$result"
done < "$list"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
