#!/usr/bin/env bash
# ============================================================================
# write_views.sh : hand-off views of the finished block
# ============================================================================
#
# write_views.sh RESULTS VIEWS LOGS

set -euo pipefail

results=$1
views=$2
logs=$3
scripts=$(dirname "$0")
constraints=$scripts/../constraints

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export BBRX_RESULTS=$results BBRX_VIEWS=$views

for stem in 6_final.odb 6_final.gds 6_final.def; do
  if [[ ! -s $results/$stem ]]; then
    echo "write_views: $results/$stem is missing" >&2
    exit 1
  fi
done
mkdir -p "$views" "$logs"
rm -f "$views"/bbrx* "$logs/bbrx_reference_pins.txt"

# session VIEW [LOG]
session() {
  local log=$logs/7_views_${2:-$1}.log
  BBRX_VIEW=$1 openroad -no_init -no_splash -exit "$scripts/write_views.tcl" > "$log" 2>&1 \
    && ! grep -q "^\[ERROR" "$log" || {
    echo "write_views: session ${2:-$1} failed, see $log" >&2
    return 1
  }
}

# ----------------------------------------------------------------------------
# Layout, abstract, netlists and parasitics
# ----------------------------------------------------------------------------

cp "$results/6_final.gds" "$views/bbrx.gds"

session abstract &
abstract=$!
session extract
wait $abstract

# One extraction, scaled per corner like sign-off: capacitance 1.12 slow, 0.88 fast
sed '1,20s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/' "$views/bbrx_extracted.spef" > "$views/bbrx_slow_1p08V_125C.spef"
sed '1,20s/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/' "$views/bbrx_extracted.spef" > "$views/bbrx_fast_1p32V_m40C.spef"
rm "$views/bbrx_extracted.spef"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  if ! head -20 "$views/bbrx_$corner.spef" | grep -q '^\*C_UNIT 1\.12 PF\|^\*C_UNIT 0\.88 PF'; then
    echo "write_views: capacitance unit not scaled in bbrx_$corner.spef" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------

# The delivered constraints name the reference registers of the port
# budgets, which the sign-off helper picks at the slow corner. Models are
# written without driving cells, which would otherwise add the clock port's
# driver to every arc.
pins=$logs/bbrx_reference_pins.txt
python3 "$scripts/views_sdc.py" "$constraints/bbrx_func.sdc" --no-driving-cell --out "$logs/bbrx_select.sdc"
BBRX_MODEL_SDC=$logs/bbrx_select.sdc BBRX_PINS=$pins session slow_1p08V_125C select

python3 "$scripts/views_sdc.py" "$constraints/bbrx_func.sdc"   --pins "$pins" --out "$views/bbrx.sdc"
python3 "$scripts/views_sdc.py" "$constraints/bbrx_shift.sdc"  --pins "$pins" --out "$views/bbrx_shift.sdc"
python3 "$scripts/views_sdc.py" "$constraints/bbrx_func.sdc"   --pins "$pins" --no-driving-cell \
  --out "$views/bbrx_model.sdc"

export BBRX_MODEL_SDC=$views/bbrx_model.sdc
session slow_1p08V_125C &
slow=$!
session fast_1p32V_m40C
wait $slow

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

"$scripts/views_readback.sh" "$views" "$results" "$logs"
ls -l "$views"
