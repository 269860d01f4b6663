#!/usr/bin/env bash
# usage: ECO_ACCESS_NETS=FILE eco_round.sh COMMAND...
# Runs one of the top's ECO rounds (COMMAND runs flow/mru_top/eco.tcl). While a session stops after listing new
# nets in FILE (pins without access point in patch routing, DRT-1231), the round runs again in a fresh session,
# which removes those nets' wires before routing; at most max_sessions sessions. Any other failure ends the round.
set -uo pipefail

access_nets=${ECO_ACCESS_NETS:?ECO_ACCESS_NETS is not set}
max_sessions=4
rm -f -- "$access_nets"

count_nets() {
  if [[ -f $access_nets ]]; then
    wc -l < "$access_nets"
  else
    echo 0
  fi
}

for ((session = 1; session <= max_sessions; session++)); do
  before=$(count_nets)
  "$@"
  status=$?
  if ((status == 0)); then
    exit 0
  fi
  after=$(count_nets)
  if ((after <= before)); then
    exit "$status"
  fi
  echo "eco_round: session $session stopped on pins without access point; $after nets listed in $access_nets"
done
echo "eco_round: still stopping on pins without access point after $max_sessions sessions" >&2
exit 1
