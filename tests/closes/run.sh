#!/bin/sh
# Runs of the locked top bench beyond sign-off's twelve (Verilator)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${OUT:-$root/build/units/closes}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

# design.json's RTL list, read from RTL_DIR when it is set
files=$(python3 -c "
import json, sys
design = json.load(open('$root/design.json'))
rtl = [f.replace('rtl/', '$rtl/', 1) for f in design['files']]
print(' '.join(rtl + ['$rtl/models/ICGx1_ASAP7_75t_R.sv'] + ['$root/' + f for f in design['bench']['files']]))
")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module naos_vd_tb \
  -Mdir "$work/obj" $files > "$work/build.log" 2>&1

# The bench reads its case from tests/cases, relative to the root.
status=0
for test in emptytimeout emptycredit; do
  (cd "$root" && "$work/obj/Vnaos_vd_tb" +test=$test +period_ns=1.111) > "$work/$test.log" 2>&1 || true
  grep -E "^(ERROR|BENCH|FIGURE)" "$work/$test.log" | sed "s/^/$test: /"
  if grep -qx "BENCH PASS" "$work/$test.log" && ! grep -q "BENCH FAIL" "$work/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test"
    status=1
  fi
done
exit $status
