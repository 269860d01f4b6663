#!/usr/bin/env bash
# make signoff: release 1.1 from RTL to sign-off at both levels, the project's checks, then release 1.3's change
# stages on release 1.1's databases, their sign-off and the checks on the ECO databases.
#
# The longest chain runs in front: the top's stages, the top's change stages, and the change's sign-off of the
# top. Everything else runs beside it, one make at a time in each of two side chains, at a lower priority (nice
# 5 more), so that it takes the cores that the front chain leaves, and within the machine's memory (step 3). A
# side chain builds no stage that the front chain builds: the front waits for the partition's change views
# before the top's change GDS, which reads them. Each make's exit is kept in build/signoff_status/NAME, and each
# side make's output in build/signoff_NAME.log.
#
# Called by the Makefile with MAKE set; the last line gives the exit of each release.
set -u

make=${MAKE:-make}
status_dir=build/signoff_status
rm -rf "$status_dir"
mkdir -p "$status_dir"

# run one make of a side chain and keep its exit
side() {
  local name=$1
  shift
  nice -n 5 "$make" --no-print-directory "$@" > "build/signoff_$name.log" 2>&1
  local status=$?
  echo "$status" > "$status_dir/$name"
  echo "make signoff: $name ($*) exit $status at $(date -u +%H:%M:%S)"
  return "$status"
}

# run one make of the front chain and keep its exit
front() {
  local name=$1
  shift
  "$make" --no-print-directory "$@"
  local status=$?
  echo "$status" > "$status_dir/$name"
  echo "make signoff: $name ($*) exit $status at $(date -u +%H:%M:%S)"
  return "$status"
}

# the exit kept for NAME; one that never ran counts as failed
status_of() {
  if [[ -f $status_dir/$1 ]]; then cat "$status_dir/$1"; else echo 1; fi
}

# 1. the partition to its views; the top's synthesis of both releases beside it
if ! front synthesis -j 3 mru_port-views mru_top-synth mru_top-change-synth; then
  echo "signoff: release 1.1 exit 1, release 1.3 exit 1 (the partition's views or a synthesis failed)"
  exit 1
fi

# 2. side chain A: the partition's change stages, then the partition's sign-off under both configurations
{
  side port_change mru_port-change-views
  side port signoff-port
  side port_eco signoff-change-port
} &
chain_a=$!

# 3. the front chain: the top's stages to GDS, then the top's change stages. Side chain B (the top's release 1.1
#    sign-off, then the project's checks) starts only once the change stages have ended: the change's repair
#    stage peaks at about 23 GB in detailed routing, and beside a top sign-off and the partition's change routing
#    it ran out of the machine's 47 GB.
chain_b=""
if front top_gds mru_top-gds; then
  front top_change_final mru_top-change-final
  final=$?
  {
    side top signoff-top
    side checks project-checks
  } &
  chain_b=$!
  if [[ $final -eq 0 ]]; then
    while [[ ! -f $status_dir/port_change ]]; do sleep 30; done
    if [[ $(status_of port_change) -eq 0 ]] && front top_change_gds mru_top-change-gds; then
      # the checks on the ECO databases beside the top's change sign-off
      side checks_eco project-checks-change &
      checks_eco=$!
      front top_eco signoff-change-top
      wait "$checks_eco"
    fi
  fi
fi

wait "$chain_a"
[[ -n $chain_b ]] && wait "$chain_b"

for log in build/signoff_mru_port.log build/signoff_mru_top.log build/signoff_mru_port_eco.log \
  build/signoff_mru_top_eco.log; do
  [[ -f $log ]] && { echo "== $log"; tail -n 3 "$log"; }
done

port=$(status_of port)
top=$(status_of top)
checks=$(status_of checks)
port_eco=$(status_of port_eco)
top_eco=$(status_of top_eco)
checks_eco=$(status_of checks_eco)
echo "signoff: mru_port exit $port, mru_top exit $top, project checks exit $checks"
echo "signoff: mru_port-eco exit $port_eco, mru_top-eco exit $top_eco, project checks on the ECO exit $checks_eco"
release_11=$((port | top | checks))
release_13=$((port_eco | top_eco | checks_eco))
echo "signoff: release 1.1 exit $release_11, release 1.3 exit $release_13"
test "$release_11" -eq 0 -a "$release_13" -eq 0
