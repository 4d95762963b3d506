#!/usr/bin/env bash
# ============================================================================
# run_stage.sh : rerun a flow stage when its inputs change
# ============================================================================
#
# run_stage.sh STAMP SETTINGS INPUT... -- COMMAND...
#
# The stamp holds a hash of the input files' contents and the settings string.
# The command runs only when that hash differs from the stamp, and the stamp
# is written only when the command succeeds.

set -u -o pipefail

stamp=$1
settings=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_stage: missing input $file" >&2
    exit 1
  fi
done

hash=$( { sha256sum "${inputs[@]}" | cut -c1-64; echo "$settings"; } | sha256sum | cut -c1-64)
name=$(basename "$stamp")

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@" || exit 1
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
