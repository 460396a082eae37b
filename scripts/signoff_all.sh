#!/bin/sh
# Sign-off runs of every level in A0 and B0, and the project's own scripts
# on both
# Usage: signoff_all.sh [CORES [TOP_CORES]]: the cores each partition's
# sign-off run may use, and the cores of the top's run, which runs alone.
# The partitions must be final. The top's A0 flow (make final-top) runs here
# beside each partition's A0 sign-off run and then its B0 ECO and views,
# since the top reads only the partitions' A0 views and their B0 reads only
# their own A0 databases. B0 then goes on with the top's ECO (make b0, which
# finds the partitions up to date), the B0 sign-off runs in the same order,
# and the own scripts on the B0 databases.
# With SIGNOFF_RECORD=1 the runs write their figures to runs/signoff.csv.
# Fails unless every level of both steppings ends SIGNOFF PASS or SIGNOFF
# OPEN, every flow ends and every own script passes. The logs are
# build/signoff/LEVEL.log and LEVEL_b0.log, build/final_top.log,
# build/b0_LEVEL.log for the partitions' B0, build/b0.log,
# build/own_checks.log and build/own_checks_b0.log.
set -u
cores=${1:-5}
top_cores=${2:-$cores}
levels="vd_lane vd_staging naos_vd"
mkdir -p build/signoff

run_level() {
  signoff run "signoff/$1.toml" -j "$2" --out "build/signoff/$1" ${SIGNOFF_RECORD:+--record} \
    > "build/signoff/$1.log" 2>&1
}

# Verdict of each level's run; sets failed unless PASS or OPEN
verdicts() {
  for level in "$@"; do
    verdict=$(grep "^SIGNOFF " "build/signoff/$level.log" 2>/dev/null | tail -n 1)
    [ -n "$verdict" ] || verdict="no verdict (see build/signoff/$level.log)"
    echo "$level: $verdict"
    case "$verdict" in
      "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
      *) failed=1 ;;
    esac
  done
}

# Own scripts: make target, log
own_checks() {
  ${MAKE:-make} -k "$1" > "$2" 2>&1
  own=$?
  grep "^PASS\|^FAIL\|^ERROR\|^SCAN SHIFT\|^reset_x\|^cell_shares\|^note" "$2"
  if [ "$own" -ne 0 ]; then
    echo "$1: FAIL ($2)"
    failed=1
  else
    echo "$1: PASS"
  fi
}

# A partition's A0 sign-off run, then its B0 ECO and B0 views
partition() {
  run_level "$1" "$cores"
  ${MAKE:-make} "b0-views-$1" > "build/b0_$1.log" 2>&1 || return 1
}

# The partitions' runs first: the top's check of its hardened blocks reads
# their finished runs, and found none when all three ran at once.
partition vd_lane &
lane=$!
partition vd_staging &
staging=$!
failed=0
top_flow=0
if ! ${MAKE:-make} final-top > build/final_top.log 2>&1; then
  echo "naos_vd: the flow failed (build/final_top.log)"
  failed=1
  top_flow=1
fi
partition_b0=0
wait $lane || partition_b0=1
wait $staging || partition_b0=1
if [ "$partition_b0" -ne 0 ]; then
  echo "B0: a partition's ECO failed (build/b0_vd_lane.log, build/b0_vd_staging.log)"
  failed=1
fi
[ "$top_flow" -eq 0 ] && run_level naos_vd "$top_cores"

verdicts $levels
own_checks own-checks build/own_checks.log

# B0: the top's ECO on its A0 database (the partitions' are done), then
# the partitions' sign-off runs side by side and the top's alone
# A top database left from an earlier build is no A0 of this run.
if [ "$partition_b0" -ne 0 ]; then
  echo "B0: left out, since a partition's B0 failed"
  failed=1
elif [ "$top_flow" -ne 0 ] || [ ! -f build/naos_vd/final.odb ]; then
  echo "B0: no A0 top database of this run, left out"
  failed=1
elif ! ${MAKE:-make} b0 > build/b0.log 2>&1; then
  echo "B0: the ECO failed (build/b0.log)"
  failed=1
else
  run_level vd_lane_b0 "$cores" &
  lane=$!
  run_level vd_staging_b0 "$cores" &
  staging=$!
  wait $lane
  wait $staging
  run_level naos_vd_b0 "$top_cores"
  verdicts vd_lane_b0 vd_staging_b0 naos_vd_b0
  own_checks own-checks-b0 build/own_checks_b0.log
fi
exit $failed
