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

# The rounds go on until the extraction reads at least this setup slack.
# The review's condition C4 holds the decision loop, the block's worst
# path, to no less than release 1.0's routed slack of +0.050 ns, which
# that release's figures give to the picosecond only; the target keeps
# 0.01 ns above it.
export BBRX_ECO_SETUP_TARGET=0.06

# Extraction and repair run in separate sessions: extraction drops most of
# the minimum-area patches from the wires in memory, and a database written
# after it fails the routing check.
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

# Every round routes every signal net again: an incremental route can
# break nets that the round did not change, in some cases with no message
# from the router.
repair() {
  rm -f "$results/$3" "$results/$3.clean"
  export ECO_IN=$1 ECO_SPEF=$2 ECO_OUT=$3 ECO_ROUTE=full
  if ! eval "$orfs run RUN_SCRIPT=$here/eco_repair.tcl RUN_LOG_NAME_STEM=$2_repair"; then
    echo "eco.sh: repair of $1 failed" >&2
    exit 1
  fi
  if [ -f "$results/$3.clean" ]; then
    cp "$results/$1" "$results/$3"
  elif [ ! -f "$results/$3" ]; then
    echo "eco.sh: repair of $1 wrote no database" >&2
    exit 1
  fi
}

# The repair judges its pin swaps and resized cells on estimates of wires
# that routing then changes, so a round keeps only part of what it claims,
# and can lose slack. The block of the best round is therefore kept: a
# round with hold met ranks above one without, then one with setup met
# above one without, then one with fewer electrical or port-spread misses
# above one with more, then the higher extracted setup slack and total
# negative slack. The loop ends at the target, at the first round that
# does not improve on a best block that meets hold and setup with no miss,
# or after five rounds. Until then the next round repairs the last block,
# whose misses may differ from the best one's.
figures() {
  if [ ! -s "$results/$1.slack" ]; then
    echo "eco.sh: extraction $1 wrote no slack figures" >&2
    exit 1
  fi
  if ! awk 'NF != 4 { exit 1 }' "$results/$1.slack"; then
    echo "eco.sh: extraction $1 wrote $(cat "$results/$1.slack") for setup, hold, TNS and misses" >&2
    exit 1
  fi
  cat "$results/$1.slack"
}

# Exit status 0 when the first figures (setup hold tns misses) beat the
# second: hold met first, then setup met, then fewer electrical and
# port-spread misses, which fail sign-off and the views, then setup and
# total negative slack
better() {
  awk -v new="$1" -v old="$2" 'BEGIN {
    split(new, n, " "); split(old, o, " ")
    if ((n[2] >= 0) != (o[2] >= 0)) exit !(n[2] >= 0)
    if ((n[1] >= 0) != (o[1] >= 0)) exit !(n[1] >= 0)
    if (n[4] != o[4]) exit !(n[4] < o[4])
    if (n[1] != o[1]) exit !(n[1] > o[1])
    exit !(n[3] > o[3])
  }'
}

rounds=$results/6_0_eco_rounds.txt
input=5_3_fillcell.odb
extract "$input" 6_0_eco1
best=$input
best_figures=$(figures 6_0_eco1)
printf '%-20s %s\n' "$input" "$best_figures" > "$rounds"
for round in 1 2 3 4 5; do
  repair "$input" "6_0_eco$round" "6_0_eco$round.odb"
  if [ -f "$results/6_0_eco$round.odb.clean" ]; then
    echo "round $round: $input is at the target, kept" >> "$rounds"
    best=$input
    break
  fi
  next=6_0_eco$((round + 1))
  if [ "$round" = 5 ]; then
    next=6_0_eco_after5
  fi
  extract "6_0_eco$round.odb" "$next"
  now=$(figures "$next")
  printf '%-20s %s\n' "6_0_eco$round.odb" "$now" >> "$rounds"
  if better "$now" "$best_figures"; then
    best=6_0_eco$round.odb
    best_figures=$now
  elif awk -v figures="$best_figures" 'BEGIN { split(figures, f, " "); exit !(f[1] >= 0 && f[2] >= 0 && f[4] == 0) }'; then
    echo "round $round: no improvement on $best, kept" >> "$rounds"
    break
  else
    echo "round $round: no improvement on $best, which misses setup, hold or a limit; next round" >> "$rounds"
  fi
  input=6_0_eco$round.odb
done
extract "$best" 6_0_eco_final
echo "chosen $best" >> "$rounds"
cat "$rounds"

cp "$results/$best" "$results/5_route.odb"
rm -f "$results"/6_0_eco*.spef "$results"/6_0_eco*.clean "$results"/6_0_eco*.slack
