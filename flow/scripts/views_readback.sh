#!/usr/bin/env bash
# ============================================================================
# views_readback.sh : hand-off views read back by the integration tools
# ============================================================================
#
# views_readback.sh VIEWS RESULTS LOGS

set -uo pipefail

views=$1
results=$2
logs=$3
scripts=$(dirname "$0")

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PYTHON_EXE=${PYTHON_EXE:-python3}
export BBRX_VIEWS=$views BBRX_CHECK=$logs/readback
corners="slow_1p08V_125C fast_1p32V_m40C"
rm -rf "$BBRX_CHECK"
mkdir -p "$BBRX_CHECK"
status=0

fail() {
  echo "views_readback: FAIL $*" >&2
  status=1
}

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------

expected="bbrx.gds bbrx.lef bbrx.v bbrx_pg.v bbrx.sdc bbrx_shift.sdc bbrx_model.sdc"
for corner in $corners; do
  expected="$expected bbrx_$corner.spef bbrx_$corner.lib"
done
for file in $expected; do
  [[ -s $views/$file ]] || fail "$views/$file is missing or empty"
done
if ((status)); then
  exit 1
fi

# ----------------------------------------------------------------------------
# Abstract in OpenROAD, layout in KLayout
# ----------------------------------------------------------------------------

if openroad -no_init -no_splash -exit "$scripts/views_lef.tcl" > "$BBRX_CHECK/lef.log" 2>&1 \
   && ! grep -q "^\[ERROR" "$BBRX_CHECK/lef.log"; then
  python3 "$scripts/views_lef.py" "$BBRX_CHECK/lef.txt" "$results/6_final.def" || fail "abstract against the DEF"
else
  tail -3 "$BBRX_CHECK/lef.log" >&2
  fail "abstract not read by OpenROAD, see $BBRX_CHECK/lef.log"
fi

"$PYTHON_EXE" "$scripts/views_gds.py" "$views/bbrx.gds" "$results/6_final.def" || fail "layout"

# ----------------------------------------------------------------------------
# Timing models in OpenSTA against the flat extracted block
# ----------------------------------------------------------------------------

pids=()
for corner in $corners; do
  for design in model flat derated; do
    (
      export BBRX_CORNER=$corner BBRX_DESIGN=$design
      if [[ $design == derated ]]; then
        export BBRX_DESIGN=flat BBRX_SUFFIX=derated
      else
        export BBRX_NO_DERATE=1
      fi
      sta -no_init -no_splash -exit "$scripts/views_liberty.tcl" > "$BBRX_CHECK/sta_${design}_$corner.log" 2>&1
    ) &
    pids+=($!)
    if (( ${#pids[@]} == 3 )); then
      for pid in "${pids[@]}"; do
        wait "$pid" || fail "an OpenSTA session, see $BBRX_CHECK/sta_*.log"
      done
      pids=()
    fi
  done
done

python3 "$scripts/views_compare.py" "$BBRX_CHECK" "$views" --corners $corners || fail "timing models against the flat block"

if ((status)); then
  echo "views_readback: views in $views do not pass" >&2
else
  echo "views_readback: every view read back and within tolerance"
fi
exit $status
