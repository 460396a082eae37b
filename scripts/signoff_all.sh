#!/bin/sh
# Sign-off runs of every level, then the project's own scripts
# Usage: signoff_all.sh [CORES [TOP_CORES]]: the cores each partition's
# sign-off run may use, and the cores of the top's run, which runs alone.
# The partitions must be final; the top's flow (make final-top) runs here,
# side by side with the partitions' sign-off runs, since the top reads only
# the partitions' views and their runs only their own databases.
# With SIGNOFF_RECORD=1 the runs write their figures to runs/signoff.csv.
# Fails unless every level ends SIGNOFF PASS or SIGNOFF OPEN, the top's
# flow ends and every own script passes. The logs are
# build/signoff/LEVEL.log, build/final_top.log and build/own_checks.log.
set -u
cores=${1:-5}
top_cores=${2:-$cores}
levels="vd_lane vd_staging naos_vd"
mkdir -p build/signoff

run_level() {
  signoff run "signoff/$1.toml" -j "$2" --out "build/signoff/$1" ${SIGNOFF_RECORD:+--record} \
    > "build/signoff/$1.log" 2>&1
}

# The partitions' runs first: the top's check of its hardened blocks reads
# their finished runs, and found none when all three ran at once.
run_level vd_lane "$cores" &
lane=$!
run_level vd_staging "$cores" &
staging=$!
failed=0
if ! ${MAKE:-make} final-top > build/final_top.log 2>&1; then
  echo "naos_vd: the flow failed (build/final_top.log)"
  failed=1
fi
wait $lane
wait $staging
[ "$failed" -eq 0 ] && run_level naos_vd "$top_cores"

for level in $levels; do
  verdict=$(grep "^SIGNOFF " "build/signoff/$level.log" 2>/dev/null | tail -n 1)
  [ -n "$verdict" ] || verdict="no verdict (see build/signoff/$level.log)"
  echo "$level: $verdict"
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failed=1 ;;
  esac
done

${MAKE:-make} -k own-checks > build/own_checks.log 2>&1
own=$?
grep "^PASS\|^FAIL\|^ERROR\|^SCAN SHIFT\|^reset_x\|^cell_shares\|^note" build/own_checks.log
if [ "$own" -ne 0 ]; then
  echo "own checks: FAIL (build/own_checks.log)"
  failed=1
else
  echo "own checks: PASS"
fi
exit $failed
