#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/formal/vote_bank}
mkdir -p "$out"
out=$(cd "$out" && pwd)
limit=${FORMAL_TIMEOUT:-600}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "vote_bank formal: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The mutants must fail, everything else must pass.
passed=0
failed=0
cd "$here"
for entry in prove:PASS margin:PASS cover:PASS \
             mutant_schedule:FAIL mutant_saturation:FAIL mutant_clear:FAIL; do
  task=${entry%%:*}
  want=${entry##*:}
  rm -rf "$out/$task"
  start=$SECONDS
  timeout "$limit" sby -f -d "$out/$task" vote_bank.sby "$task" > "$out/$task.log" 2>&1
  code=$?
  got=$(head -n 1 "$out/$task/status" 2>/dev/null | cut -d ' ' -f 1)
  if [ "$code" -eq 124 ]; then
    got=TIMEOUT
  fi
  if [ "${got:-NONE}" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok   $task $got in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL $task gave ${got:-NONE}, wanted $want (log $out/$task.log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
