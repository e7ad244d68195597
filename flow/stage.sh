#!/bin/bash
# stage.sh NAME BUILD_DIR OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and the md5 of the inputs and the command equals the one stored
# when OUTPUT was made.
set -euo pipefail
name=$1 build=$2 output=$3
shift 3
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
mkdir -p "$build/stamps" "$build/logs" "$build/reports"
stamp=$build/stamps/$name.md5
for input in "${inputs[@]}"; do
  [ -e "$input" ] || { echo "stage $name: missing input $input" >&2; exit 1; }
done
digest=$( { printf '%s\n' "$*"; md5sum "${inputs[@]}" | cut -d' ' -f1; } | md5sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept $output"
  exit 0
fi
rm -f "$stamp"
echo "stage $name: running, log in $build/logs/$name.log"
start=$(date +%s)
if ! "$@" > "$build/logs/$name.log" 2>&1; then
  tail -n 30 "$build/logs/$name.log" >&2
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
[ -e "$output" ] || { echo "stage $name: no $output written" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
