#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : project checks beyond sign-off on the final results
# ============================================================================

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

export BBRX_RESULTS="${BBRX_RESULTS:-$root/build/results/ihp-sg13g2/bbrx/base}"
logs="${CHECK_LOGS:-$root/build/checks}"
mkdir -p "$logs"

# ----------------------------------------------------------------------------
# Each check runs alone with a time limit, and a time-out counts as a fail
# ----------------------------------------------------------------------------

failed=()

check() {
  local name=$1 seconds=$2
  shift 2
  local log="$logs/$name.log"
  local code=0
  timeout "$seconds" "$@" >"$log" 2>&1 || code=$?
  local result
  result=$(grep -E '(PASS|FAIL)' "$log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    result="timed out after $seconds s"
  fi
  if [ "$code" -eq 0 ]; then
    printf '%-12s PASS  %s\n' "$name" "$result"
  else
    printf '%-12s FAIL  %s\n' "$name" "${result:-exit code $code, see $log}"
    failed+=("$name")
  fi
}

check clock_tree 1800 openroad -exit -no_init scripts/clock_tree_check.tcl
check gating      600 openroad -python -exit scripts/gating_share.py
check scan_shift 1800 python3 scripts/scan_shift_sim.py --workdir "$logs/scan_shift"
check power      7200 python3 scripts/power_ratio.py --split --workdir "$logs/power"
check tm2         900 "${PYTHON_EXE:-python3}" scripts/tm2_check.py
check reset_x     900 bash scripts/reset_x_sim.sh

if [ "${#failed[@]}" -gt 0 ]; then
  echo "OWN CHECKS FAIL: ${failed[*]} (logs in $logs)"
  exit 1
fi
echo "OWN CHECKS PASS (logs in $logs)"
