#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/host_smoke}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(
  "$rtl/common/sync_stages.sv"
  "$rtl/common/sync_reset_either.sv"
  "$rtl/platform/reset_sync.sv"
  "$rtl/camera/camera_pkg.sv"
  "$rtl/host/spi_slave.sv"
  "$rtl/host/camera_settings.sv"
  "$rtl/host/camera_monitor.sv"
  "$rtl/host/result_xfer.sv"
  "$rtl/host/host_registers.sv"
  "$rtl/host/host_unit.sv"
)

iverilog -g2012 -o "$build/tb_host_smoke.vvp" -s tb_host_smoke "$root/tb/host_smoke/tb_host_smoke.sv" "${sources[@]}"
timeout 600 vvp -n "$build/tb_host_smoke.vvp" > "$build/tb_host_smoke.log"
grep -v '^VCD' "$build/tb_host_smoke.log"
grep -q '^PASS tb_host_smoke$' "$build/tb_host_smoke.log"
