#!/usr/bin/env bash
set -euo pipefail

stamp=$1
output=$2
log=$3
shift 3
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -lt 2 ]]; then
  echo "usage: run_stage.sh STAMP OUTPUT LOG INPUT... -- COMMAND..." >&2
  exit 2
fi
shift
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "run_stage: input $input is missing" >&2
    exit 2
  fi
done

# the stage reruns when the command, an input's content or a setting it reads has changed
hash=$({
  printf '%s\n' "$*"
  sha256sum "${inputs[@]}"
  for name in ${STAGE_SETTINGS:-}; do
    printf '%s=%s\n' "$name" "${!name:-}"
  done
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$output") is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")" "$(dirname "$stamp")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  echo "stage failed after $(( $(date +%s) - start )) s, see $log"
  tail -n 15 "$log"
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "stage wrote no $output, see $log"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$(basename "$output") rebuilt in $(( $(date +%s) - start )) s"
