#!/bin/sh
# Sign-off runs of every level side by side, then the project's own scripts
# Usage: signoff_all.sh [CORES], the cores each sign-off run may use.
# With SIGNOFF_RECORD=1 the runs write their figures to runs/signoff.csv.
# Fails unless every level ends SIGNOFF PASS or SIGNOFF OPEN and every own
# script passes. The logs are build/signoff/LEVEL.log and build/own_checks.log.
set -u
cores=${1:-5}
levels="vd_lane vd_staging naos_vd"
mkdir -p build/signoff

for level in $levels; do
  signoff run "signoff/$level.toml" -j "$cores" --out "build/signoff/$level" ${SIGNOFF_RECORD:+--record} \
    > "build/signoff/$level.log" 2>&1 &
done
wait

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
