#!/usr/bin/env bash
# Landing checks: sign-off groups that need no layout, coverage, the proofs,
# the unit benches and the table-read bound,
# the lane's flow through placement with its floorplan check, and early
# sign-off of every level. Every step runs, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "--- $name: FAIL"
  fi
}

# a verdict line must be there: a run that printed none did not finish
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [ "$status" -eq 0 ]
}

step "naos_vd lock, design, bench, mutants" \
  signoff_step naos_vd run signoff/naos_vd.toml --only lock,design,bench,mutants --out build/signoff/naos_vd
for level in vd_staging vd_lane; do
  step "$level lock, design, bench" \
    signoff_step "$level" run "signoff/$level.toml" --only lock,design,bench --out "build/signoff/$level"
done

# RTL coverage of every level
for level in naos_vd vd_staging vd_lane; do
  step "$level coverage" \
    signoff_step "$level.coverage" run "signoff/$level.toml" --only coverage -j "${THREADS:-4}" --out "build/signoff/${level}_cov"
done

step "formal proofs" make proofs

# Unit benches of the table-beat admission, the write queue and the top's
# units, the lane's own bench, and the free-table-cycle bound on the close
# case of the table-read search
step "admission and write queue unit benches" tests/units/run.sh
step "top unit benches" tests/top/run.sh
step "lane unit bench" tests/lane/run.sh
step "top bench runs beyond sign-off's twelve" tests/closes/run.sh
step "table-read bound, close case" python3 tests/table_reads/search.py close
step "vd_lane flow through placement" make place-vd_lane
step "vd_lane floorplan and scan targets" make check-floorplan-vd_lane
step "vd_lane early sign-off" \
  signoff_step vd_lane.early run signoff/vd_lane.toml --early build/vd_lane/3_place.odb
for level in vd_staging naos_vd; do
  step "$level synthesis" make "synth-$level"
  step "$level early sign-off" \
    signoff_step "$level.early" run "signoff/$level.toml" --early "build/$level/1_synth.v"
done

for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
