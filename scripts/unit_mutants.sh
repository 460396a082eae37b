#!/bin/sh
# Mutation run of the table-beat admission and the subset table's write queue
#
# Each mutant of tests/units/mutants.tsv is applied to a copy of rtl/ and the
# unit benches run on it: tests/units, the lane bench (Icarus) and the top's
# unit benches. A mutant that they all pass goes on to the slice bench's
# table and reset runs (Verilator, tb/naos_vd_tb.sv), on a copy of
# tests/cases taken when the run starts. The run fails when the benches fail
# without a mutant, when a mutant does not apply or elaborate, when a run
# cannot be judged, and when a mutant is caught or survives against the
# outcome that the list states for it.
#
# Usage: scripts/unit_mutants.sh [ID ...]   (all mutants without arguments)
# JOBS sets how many mutants run at once (2), each with two compile threads.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
work=$root/build/units/mutants
list=$root/tests/units/mutants.tsv
jobs=${JOBS:-2}
slice_cases="table reset"

rm -rf "$work"
mkdir -p "$work"
[ -f "$list" ] || { echo "FAIL unit_mutants: $list is missing"; exit 1; }
for tool in iverilog vvp verilator python3; do
  command -v $tool > /dev/null || { echo "FAIL unit_mutants: $tool is not installed"; exit 1; }
done

# Copy of the RTL with one line changed; the pattern must match exactly one line.
apply() {
  python3 - "$@" <<'EOF'
import re
import sys

path, pattern, replacement = sys.argv[1:4]
lines = open(path).read().split("\n")
hits = [n for n, line in enumerate(lines) if re.search(pattern, line)]
if len(hits) != 1:
    sys.exit("pattern matches %d lines of %s" % (len(hits), path))
n = hits[0]
changed = re.sub(pattern, lambda match: replacement, lines[n], count=1)
if changed == lines[n]:
    sys.exit("replacement leaves line %d of %s as it was" % (n + 1, path))
lines[n] = changed
open(path, "w").write("\n".join(lines))
print("line %d: %s" % (n + 1, changed.strip()))
EOF
}

# Unit benches on one copy of the RTL; prints the benches that fail.
unit_benches() {
  rtl=$1
  out=$2
  missed=""
  OUT=$out/units RTL_DIR=$rtl tests/units/run.sh > "$out/units.log" 2>&1 || missed="$missed units"
  SIM=icarus OUT=$out/lane RTL_DIR=$rtl tests/lane/run.sh > "$out/lane.log" 2>&1 || missed="$missed lane"
  OUT=$out/top RTL_DIR=$rtl tests/top/run.sh > "$out/top.log" 2>&1 || missed="$missed top"
  echo "$missed"
}

# Slice bench on one copy of the RTL, run in a folder that holds the
# snapshot of the cases; prints the runs that fail.
slice_bench() {
  rtl=$1
  out=$2
  mkdir -p "$out/slice"
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || { echo " build"; return; }
  sources=""
  for file in $files; do
    sources="$sources $rtl/${file#rtl/}"
  done
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module naos_vd_tb \
      -Mdir "$out/slice/obj" $sources "$rtl/models/ICGx1_ASAP7_75t_R.sv" "$work/snapshot/naos_vd_tb.sv" \
      > "$out/slice/build.log" 2>&1; then
    echo " build"
    return
  fi
  missed=""
  for case in $slice_cases; do
    (cd "$work/snapshot" && timeout 600 "$out/slice/obj/Vnaos_vd_tb" +test=$case) > "$out/slice/$case.log" 2>&1
    grep -qx "BENCH PASS" "$out/slice/$case.log" || missed="$missed $case"
  done
  echo "$missed"
}

# snapshot of the slice bench and its cases, which may change during the run
mkdir -p "$work/snapshot/tests"
cp tb/naos_vd_tb.sv "$work/snapshot/"
cp -r tests/cases "$work/snapshot/tests/"
(cd "$work/snapshot" && sha256sum naos_vd_tb.sv tests/cases/table.* tests/cases/reset.*) > "$work/snapshot.sha256"
git log -1 --format='commit %h' > "$work/snapshot.txt"
git status --short tb tests/cases >> "$work/snapshot.txt"

# without a mutant every bench must pass
mkdir -p "$work/base"
cp -r rtl "$work/base/rtl"
base_units=$(unit_benches "$work/base/rtl" "$work/base")
base_slice=$(slice_bench "$work/base/rtl" "$work/base")
echo "no mutant: unit benches${base_units:- pass}, slice runs${base_slice:- pass}"
status=0
if [ -n "$base_units" ]; then
  echo "FAIL unit_mutants: the unit benches fail without a mutant:$base_units"
  exit 1
fi
if [ -n "$base_slice" ]; then
  echo "FAIL unit_mutants: the slice bench fails without a mutant:$base_slice, so it cannot judge survivors"
  status=1
fi

# one mutant: apply, elaborate, benches, and the slice bench for a survivor
run_mutant() {
  id=$1
  line=$(grep "^$id	" "$list")
  file=$(printf "%s\n" "$line" | cut -f2)
  pattern=$(printf "%s\n" "$line" | cut -f3)
  replacement=$(printf "%s\n" "$line" | cut -f4)
  dir=$work/$id
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! apply "$dir/rtl/$file" "$pattern" "$replacement" > "$dir/apply.log" 2>&1; then
    echo "$id invalid $(cat "$dir/apply.log")" > "$dir/result"
    return
  fi
  sources=""
  for source in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    sources="$sources $dir/rtl/${source#rtl/}"
  done
  if ! iverilog -g2012 -o /dev/null -s naos_vd "$dir/rtl/models/ICGx1_ASAP7_75t_R.sv" $sources \
      > "$dir/elaborate.log" 2>&1; then
    echo "$id invalid does not elaborate" > "$dir/result"
    return
  fi
  missed=$(unit_benches "$dir/rtl" "$dir")
  if [ -n "$missed" ]; then
    echo "$id caught by$missed" > "$dir/result"
    return
  fi
  if [ -n "$base_slice" ]; then
    echo "$id survived the unit benches; slice bench not judged" > "$dir/result"
    return
  fi
  missed=$(slice_bench "$dir/rtl" "$dir")
  case "$missed" in
    *build*) echo "$id invalid slice bench does not build" > "$dir/result" ;;
    "") echo "$id survived every bench" > "$dir/result" ;;
    *) echo "$id caught by slice$missed" > "$dir/result" ;;
  esac
}

if [ $# -gt 0 ]; then
  ids="$*"
else
  ids=$(grep -v '^#' "$list" | cut -f1)
fi
for id in $ids; do
  grep -q "^$id	" "$list" || { echo "FAIL unit_mutants: no mutant $id"; exit 1; }
done

# a few mutants at a time, each in its own folder
running=0
for id in $ids; do
  run_mutant "$id" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

# results against the list
caught=0
survived=0
printf '%-4s %-20s %-9s %s\n' id file result detail
for id in $ids; do
  line=$(grep "^$id	" "$list")
  file=$(printf "%s\n" "$line" | cut -f2)
  expect=$(printf "%s\n" "$line" | cut -f5)
  model=$(printf "%s\n" "$line" | cut -f6)
  result=$(cat "$work/$id/result" 2> /dev/null || echo "$id invalid no result")
  case "$result" in
    "$id caught"*)
      caught=$((caught + 1))
      outcome=caught
      detail=${result#"$id caught "} ;;
    "$id survived every bench")
      survived=$((survived + 1))
      outcome=survives
      detail=$model ;;
    *)
      outcome=unjudged
      detail=${result#"$id "}
      status=1 ;;
  esac
  printf '%-4s %-20s %-9s %s\n' "$id" "$file" "$outcome" "$detail"
  if [ "$outcome" != unjudged ] && [ "$outcome" != "$expect" ]; then
    echo "     the list expects this mutant to be $expect"
    status=1
  fi
done
echo "mutants $(echo $ids | wc -w): $caught caught, $survived survived"
if [ $status = 0 ]; then
  echo "PASS unit_mutants"
else
  echo "FAIL unit_mutants"
fi
exit $status
