#!/usr/bin/env bash
set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: run.sh LOG [--expect-fail PATTERN] -- COMMAND..." >&2
  exit 2
fi
log=$1
shift
expected=""
if [[ $1 == --expect-fail ]]; then
  expected=$2
  shift 2
fi
if [[ ${1:-} != -- || $# -lt 2 ]]; then
  echo "usage: run.sh LOG [--expect-fail PATTERN] -- COMMAND..." >&2
  exit 2
fi
shift
name=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO) ' "$log"

# a run that stops without a verdict shows its last lines
if [[ -z $expected ]]; then
  if (( status != 0 )); then
    grep -q '^FAIL ' "$log" || tail -n 5 "$log"
    echo "FAIL $name: exit $status, see $log"
  fi
  exit $status
fi

# a negative test passes only when the run fails for the expected reason
if (( status != 0 )) && grep -Eq -- "$expected" "$log"; then
  echo "PASS negative $name: failed as expected, $(grep -Em1 -- "$expected" "$log")"
  exit 0
fi
echo "FAIL negative $name: exit $status and no line matches '$expected', see $log"
exit 1
