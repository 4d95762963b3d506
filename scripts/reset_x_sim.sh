#!/usr/bin/env bash
# ============================================================================
# reset_x_sim.sh : four-state reset simulation of bbrx with Icarus
# ============================================================================
#
# Usage: scripts/reset_x_sim.sh [RTL_DIR]
# Exits non-zero when a control output is unknown after reset.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Icarus rejects the cell models' specify blocks (ifnone on edge-sensitive
# paths), so they are read without them. The timing checks drive the cells'
# delayed_* nets, which are tied to their pins instead.
awk '
  /^[ \t]*specify/    { skip = 1; next }
  /^[ \t]*endspecify/ {
    skip = 0
    for (pin in delayed) print "\tassign delayed_" pin " = " pin ";"
    delete delayed
    next
  }
  skip { next }
  /^[ \t]*wire[ \t]+delayed_/ {
    names = $0
    gsub(/wire|;|[ \t]/, "", names)
    count = split(names, list, ",")
    for (i = 1; i <= count; i++) {
      sub(/^delayed_/, "", list[i])
      delayed[list[i]] = 1
    }
  }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

sources=("$rtl/bbrx_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = bbrx_pkg.sv ] || sources+=("$file")
done

# The RTL's constant part-selects in always_comb draw a "sorry" note about
# sensitivity, which changes nothing here and is left out of the log. Icarus
# has no concurrent assertions, so the rake's are left out; the bench runs
# them in Verilator.
if ! iverilog -g2012 -gsupported-assertions -s reset_x_tb -o "$work/reset_x.vvp" \
  "$root/tb/reset_x_tb.sv" \
  "${sources[@]}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$work/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/iverilog.log" 2>&1; then
  cat "$work/iverilog.log"
  exit 1
fi
grep -v 'constant selects in always_' "$work/iverilog.log" || true

vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"
grep -q '^RESET_X PASS' "$work/reset_x.log"
