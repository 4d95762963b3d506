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
mkdir -p "$views" "$logs"

cp "$results/6_final.gds"  "$views/bbrx.gds"
cp "$results/6_final.v"    "$views/bbrx.v"
cp "$results/6_final.spef" "$views/bbrx.spef"
cp flow/constraints/bbrx_func.sdc  "$views/bbrx.sdc"
cp flow/constraints/bbrx_shift.sdc "$views/bbrx_shift.sdc"

# The timing models are written without the driving cells: the model would
# otherwise count the clock port's driver into every arc.
grep -v "^set_driving_cell" flow/constraints/bbrx_func.sdc > "$views/bbrx_model.sdc"

# One session a view, so that no corner leaks into another's model
for view in lef slow fast; do
  BBRX_VIEW=$view BBRX_RESULTS=$results BBRX_VIEWS=$views \
    openroad -no_init -no_splash -exit flow/scripts/write_views.tcl > "$logs/7_views_$view.log" 2>&1
done
ls -l "$views"
