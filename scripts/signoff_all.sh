#!/bin/sh
# Sign-off runs of every level, then the project's own scripts
# Usage: signoff_all.sh [CORES], the cores each sign-off run may use.
# With SIGNOFF_RECORD=1 the runs write their figures to runs/signoff.csv.
# Fails unless every level ends SIGNOFF PASS or SIGNOFF OPEN and every own
# script passes. The logs are build/signoff/LEVEL.log and build/own_checks.log.
set -u
cores=${1:-5}
levels="vd_lane vd_staging naos_vd"
mkdir -p build/signoff

# The partitions first, side by side: the top's check of its hardened
# blocks reads their finished runs, and found none when all three ran at
# once.
run_level() {
  signoff run "signoff/$1.toml" -j "$cores" --out "build/signoff/$1" ${SIGNOFF_RECORD:+--record} \
    > "build/signoff/$1.log" 2>&1
}
run_level vd_lane &
run_level vd_staging &
wait
run_level naos_vd

failed=0
for level in $levels; do
  verdict=$(grep "^SIGNOFF " "build/signoff/$level.log" | tail -n 1)
  [ -n "$verdict" ] || verdict="no verdict (see build/signoff/$level.log)"
  echo "$level: $verdict"
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failed=1 ;;
  esac
done

make -k own-checks > build/own_checks.log 2>&1
own=$?
grep "^PASS\|^FAIL\|^ERROR\|^SCAN SHIFT\|^reset_x\|^cell_shares\|^note" build/own_checks.log
if [ "$own" -ne 0 ]; then
  echo "own checks: FAIL (build/own_checks.log)"
  failed=1
else
  echo "own checks: PASS"
fi
exit $failed
