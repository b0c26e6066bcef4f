#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/utest/io_edges}
rtl=${RTL:-$root/rtl}

for tool in iverilog vvp timeout sed; do
  command -v "$tool" > /dev/null || { echo "io_edges: $tool not found" >&2; exit 1; }
done
sources=(camera/camera_pkg.sv common/sync_stages.sv platform/camera_input.sv camera/cam_capture.sv platform/clock_forward.sv)
for source in "${sources[@]}"; do
  [ -f "$rtl/$source" ] || { echo "io_edges: no $rtl/$source" >&2; exit 1; }
done

mkdir -p "$out"
out=$(cd "$out" && pwd)

# FAULTS
# name, file, the check it must fire, the sed edit that plants it in a copy
faults=(
  "line_checked|camera/cam_capture.sv|no_sync_error|s/(hsync_rise \& ~edge_change \& (edge_settling == '0))/hsync_rise/"
  "no_settling|camera/cam_capture.sv|no_sync_error|s/ \& (edge_settling == '0))/)/"
  "any_time|camera/cam_capture.sv|edge_at_vsync|s/if (vsync_rise) use_falling <= capture_falling_seen;/use_falling <= capture_falling_seen;/"
  "same_edge|platform/clock_forward.sv|pclk_phase|s/always_ff @(negedge clk or posedge reset)/always_ff @(posedge clk or posedge reset)/"
  "never_inverted|platform/clock_forward.sv|pclk_level|s/else       high_half <= inverted_seen;/else       high_half <= 1'b0;/"
)

run() {
  local name=$1 folder=$2
  iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$out/$name.vvp" -s io_edges_tb \
    "${sources[@]/#/$folder/}" "$here/io_edges_tb.sv" > "$out/$name.compile.log" 2>&1 \
    || { head -n 20 "$out/$name.compile.log"; return 2; }
  timeout --foreground 300 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -q '^END io_edges_tb' "$out/$name.log" || return 2
}

status=0
run clean "$rtl"
code=$?
grep -E '^(rising|falling|reset|display)' "$out/clean.log" | sed 's/^/io_edges: /'
if [ $code -eq 0 ] && grep -q '^PASS io_edges_tb' "$out/clean.log" && ! grep -qE '^(ERROR|FATAL)' "$out/clean.log"; then
  echo "io_edges: clean run, no check fired"
else
  grep -m 10 -E '^(ERROR|FATAL)' "$out/clean.log"
  echo "FAIL clean run (log $out/clean.log)"
  status=1
fi

for entry in "${faults[@]}"; do
  IFS='|' read -r fault file check edit <<< "$entry"
  rm -rf "$out/$fault"
  mkdir -p "$out/$fault"
  for source in "${sources[@]}"; do
    mkdir -p "$out/$fault/$(dirname "$source")"
    cp "$rtl/$source" "$out/$fault/$source"
  done
  sed -i "$edit" "$out/$fault/$file"
  if cmp -s "$out/$fault/$file" "$rtl/$file"; then
    echo "FAIL $fault: the edit did not apply"
    status=1
    continue
  fi
  run "$fault" "$out/$fault"
  if [ $? -eq 2 ]; then
    echo "FAIL $fault: the simulation did not end cleanly (log $out/$fault.log)"
    status=1
  elif grep -qE "^ERROR: .* $check:" "$out/$fault.log"; then
    echo "io_edges: $fault caught by $check"
  else
    echo "FAIL $fault: $check did not fire (log $out/$fault.log)"
    status=1
  fi
done

exit $status
