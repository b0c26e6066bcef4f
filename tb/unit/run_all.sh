#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/utest}
limit=${UNIT_TIMEOUT:-1200}

tests=(point_fifo peak_engine vote_engine vote_checks settings_checks reset_sync ram_primitives addsub io_edges)

for tool in timeout python3 verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "run_all: $tool not found" >&2; echo "0 passed, ${#tests[@]} failed"; exit 1; }
done

mkdir -p "$out"
passed=0
failed=0
for test in "${tests[@]}"; do
  script="$here/$test/run.sh"
  log="$out/$test.log"
  start=$(date +%s)
  if [ ! -f "$script" ]; then
    result="FAIL (no run.sh)"
  else
    timeout "$limit" bash "$script" "$out/$test" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ]; then
      result="PASS"
    elif [ $code -eq 124 ]; then
      result="FAIL (time-out after $limit s)"
    else
      result="FAIL (exit $code, see $log)"
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E "^$test: " "$log" 2>/dev/null | sed "s/^$test: //" | paste -sd ';' | sed 's/;/; /g')
  printf '%-12s %-5s %4d s  %s\n' "$test" "${result%% *}" "$seconds" "$summary"
  if [ "$result" = "PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ -f "$log" ] && grep -qE '^(FAIL|ERROR|FATAL)' "$log"; then
      grep -E '^(FAIL|ERROR|FATAL)' "$log" | head -n 10 | sed 's/^/    /'
    elif [ -f "$log" ]; then
      tail -n 3 "$log" | sed 's/^/    /'
    fi
    [ "${result%% *}" = "FAIL" ] && [ "$result" != "FAIL" ] && echo "    ${result#FAIL }"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
