#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: run.sh OUTPUT_FOLDER [FILE_LIST]}
file_list=${2:-$root/rtl/files.f}
mkdir -p "$build"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
test -f "$file_list" || { echo "FAIL: $file_list not found"; exit 1; }
file_list=$(cd "$(dirname "$file_list")" && pwd)/$(basename "$file_list")
build=$(cd "$build" && pwd)

# The file list and the table paths are relative to the repository.
cd "$root"
iverilog -g2012 -o "$build/tb_four_state.vvp" -s tb_four_state tb/four_state/tb_four_state.sv -f "$file_list" \
  > "$build/compile.log" 2>&1 || { grep -v 'sorry: constant selects' "$build/compile.log"; echo "FAIL: compile"; exit 1; }

# CASES
# late: camera clocks start after RESET_N is released, as on the board
# early: camera clocks start while RESET_N is still low
# edges: IO_EDGES written with every bit set, then the camera clocks start
declare -A starts=([late]="+front_start=1500 +rear_start=6000" [early]="+front_start=200 +rear_start=400"
                   [edges]="+front_start=30000 +rear_start=35000 +io_edges=7")
declare -A jobs

for case in late early edges; do
  # shellcheck disable=SC2086
  timeout 900 vvp -n "$build/tb_four_state.vvp" ${starts[$case]} > "$build/$case.log" 2>&1 &
  jobs[$case]=$!
done

failed=0
for case in late early edges; do
  wait "${jobs[$case]}" || true
  echo "-- $case"
  grep -v '^ERROR at .* is [xz]' "$build/$case.log" | grep -v 'finish called' || true
  errors=$(grep -c '^ERROR' "$build/$case.log" || true)
  if [ "$errors" -gt 0 ]; then grep -m 10 '^ERROR at .* is [xz]' "$build/$case.log" || true; fi
  grep -q '^PASS tb_four_state$' "$build/$case.log" || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: four-state run, $failed of 3 cases failed"
  exit 1
fi
echo "PASS: four-state run, 3 cases"
