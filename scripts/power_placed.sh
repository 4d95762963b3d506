#!/usr/bin/env bash
# ============================================================================
# power_placed.sh : power of the placed block with its clock tree
# ============================================================================
#
# power_placed.sh RESULTS WORKDIR [STAGE]
#
# Judges an RTL change before routing. The database of STAGE (default 4_cts)
# gets wire estimates from placement at the typical corner and a netlist,
# and power_ratio.py --split and power_units.py then run on them as on the
# routed block. The estimates differ from extraction, so a figure here is
# compared only with the same script's figure on release 1.1's 4_cts.odb.

set -euo pipefail

results=$(cd "$1" && pwd)
mkdir -p "$2"
work=$(cd "$2" && pwd)
stage=${3:-4_cts}
root=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME PDK_ROOT

if [ ! -s "$results/$stage.odb" ]; then
  echo "power_placed.sh: no $results/$stage.odb" >&2
  exit 1
fi

cat > "$work/estimate.tcl" <<EOF
read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $results/$stage.odb
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $work/typ_1p20V_25C.spef
write_verilog $work/$stage.v
EOF
openroad -exit -no_init "$work/estimate.tcl" > "$work/estimate.log" 2>&1
if ! grep -q '^\*D_NET' "$work/typ_1p20V_25C.spef" || [ ! -s "$work/$stage.v" ]; then
  echo "power_placed.sh: estimation of $stage failed; see $work/estimate.log" >&2
  exit 1
fi

# The SPEF is newer than the database, so power_ratio.py reads it as given
python3 "$root/scripts/power_ratio.py" --split --odb "$results/$stage.odb" --netlist "$work/$stage.v" \
  --spef "$work/typ_1p20V_25C.spef" --workdir "$work/power" > "$work/power_ratio.log" 2>&1 || true
if ! grep -q "^POWER" "$work/power_ratio.log"; then
  echo "power_placed.sh: power_ratio.py gave no verdict; see $work/power_ratio.log" >&2
  exit 1
fi
python3 "$root/scripts/power_units.py" "$work/$stage.v" "$work/power" > "$work/units.txt"
cat "$work/power_ratio.log" "$work/units.txt"
