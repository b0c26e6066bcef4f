#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/utest/vote_checks}
rtl=${RTL:-$root/rtl}
jobs=${JOBS:-4}

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "vote_checks: $tool not found" >&2; exit 1; }
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
checks='slot_schedule|access_after_slot|slot_after_access|address_reuse|tan_range|base_range'

# Builds and runs one copy of the engines, clean or with one fault.
simulate() {
  local fault=$1
  local folder="$out/${fault:-clean}"
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 "$here/plant_fault.py" --rtl "$rtl" --out "$folder" $fault > "$folder/sim.log" 2>&1 \
    || { echo "FATAL the copy could not be made"; return; } >> "$folder/sim.log"
  iverilog -g2012 -Wall -Wno-timescale -DTABLE_DIR="\"$folder/rtl/tables\"" -o "$folder/tb.vvp" \
    -s vote_checks_tb -f "$folder/files.f" "$here/vote_checks_tb.sv" >> "$folder/sim.log" 2>&1 \
    || { echo "FATAL the copy does not compile"; return; } >> "$folder/sim.log"
  timeout --foreground 600 vvp -n "$folder/tb.vvp" >> "$folder/sim.log" 2>&1
}

# Checks named in the failures of a log, sorted and joined
fired() {
  grep -E '^ERROR: ' "$1" | grep -oE "($checks):" | tr -d ':' | sort -u | paste -sd ',' || true
}

list=$(python3 "$here/plant_fault.py" --list) && [ -n "$list" ] \
  || { echo "vote_checks: no fault list from plant_fault.py" >&2; exit 1; }
declare -A want about
runs=("")
while read -r fault check description; do
  runs+=("$fault")
  want[$fault]=$check
  about[$fault]=$description
done <<< "$list"

for fault in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  simulate "$fault" &
done
wait

status=0
for fault in "${runs[@]}"; do
  log="$out/${fault:-clean}/sim.log"
  got=$(fired "$log")
  if [ -z "$fault" ]; then
    if grep -q '^END vote_checks_tb' "$log" && ! grep -qE '^(FATAL|ERROR)' "$log"; then
      echo "vote_checks: clean engines, no check fired"
    else
      echo "FAIL clean engines: ${got:-no end of simulation} (log $log)"
      grep -E '^(FATAL|ERROR)' "$log" | head -n 5 | sed 's/^/    /'
      status=1
    fi
  elif ! grep -q '^END vote_checks_tb' "$log"; then
    echo "FAIL $fault: the simulation did not end (log $log)"
    tail -n 3 "$log" | sed 's/^/    /'
    status=1
  elif [ "$got" = "${want[$fault]}" ]; then
    echo "vote_checks: $fault fired ${want[$fault]} alone"
    echo "  $fault: ${about[$fault]}"
  else
    echo "FAIL $fault: fired '${got}', wanted ${want[$fault]} alone (log $log)"
    status=1
  fi
done

exit $status
