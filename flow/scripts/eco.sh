#!/usr/bin/env bash
# ============================================================================
# eco.sh : repair rounds on the routed block
# ============================================================================
#
# eco.sh RESULTS "ORFS make command"

set -euo pipefail

results=$1
orfs=$2
here=$(cd "$(dirname "$0")" && pwd)

# Clock sizing aims 0.1 ns inside the specification's limits of 2.7 ns of
# insertion delay and 0.6 ns of skew, for the change that routing again
# brings.
export BBRX_CLOCK_LATEST=2.6
export BBRX_CLOCK_SKEW=0.5

# Extraction and repair run in separate sessions: extraction drops the
# minimum-area patches from the wires in memory (110,470 patches in s9n,
# 196 left), and a database written after it fails the routing check.
extract() {
  export ECO_IN=$1 ECO_SPEF=$2
  eval "$orfs run RUN_SCRIPT=$here/eco_extract.tcl RUN_LOG_NAME_STEM=$2_extract"
  for corner in slow fast; do
    if [ ! -s "$results/$2_$corner.spef" ]; then
      echo "eco.sh: extraction of $1 wrote no $corner SPEF" >&2
      exit 1
    fi
  done
}

repair() {
  rm -f "$results/$3" "$results/$3.clean"
  export ECO_IN=$1 ECO_SPEF=$2 ECO_OUT=$3 ECO_ROUTE=$4
  eval "$orfs run RUN_SCRIPT=$here/eco_repair.tcl RUN_LOG_NAME_STEM=$2_repair"
  if [ -f "$results/$3.clean" ]; then
    cp "$results/$1" "$results/$3"
  elif [ ! -f "$results/$3" ]; then
    echo "eco.sh: repair of $1 wrote no database" >&2
    exit 1
  fi
}

# Each round reroutes only the nets that it changed, and a round with
# nothing to repair ends the loop. The repair reads its own changes on
# placement estimates, which trial-8 found 0.12 to 0.16 ns optimistic on
# the decision loop, so a round can leave a small miss for the next.
input=5_3_fillcell.odb
for round in 1 2 3 4 5; do
  extract "$input" "6_0_eco$round"
  repair "$input" "6_0_eco$round" "6_0_eco$round.odb" incremental
  input=6_0_eco$round.odb
  if [ -f "$results/6_0_eco$round.odb.clean" ]; then
    break
  fi
done
extract "$input" 6_0_eco_final

cp "$results/$input" "$results/5_route.odb"
rm -f "$results"/6_0_eco*.spef "$results"/6_0_eco*.clean
