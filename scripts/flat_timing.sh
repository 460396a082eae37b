#!/bin/sh
# Flat timing of the hierarchy at one corner and mode:
# flat_timing.sh CORNER [MODE], MODE func (default) or shift
# OUT moves the log from build/naos_vd/flat_timing. The levels' inputs are
# read from the current folder, so another build is timed from its root.
# A port whose width differs between the top's netlist and a partition's,
# or a cell that links as a black box, fails the run: sta only warns of
# both and then times a wrong netlist.
set -u
corner=$1
mode=${2:-func}
out=${OUT:-build/naos_vd/flat_timing}
log=$out/${mode}_$corner.log
mkdir -p "$out"

CORNER=$corner MODE=$mode sta -no_init -no_splash -exit "$(dirname "$0")/flat_timing.tcl" > "$log" 2>&1
status=$?
grep "^ERROR\|^  driver \|^note\|^level\|^PASS\|^FAIL" "$log"

failed=$status
if grep -q "^Error" "$log"; then
  grep "^Error" "$log"
  failed=1
fi
if grep "does not match net size" "$log"; then
  failed=1
fi
if grep "Creating black box" "$log" | grep -v "module \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9]*_ASAP7_75t_[RLS]* not found"; then
  failed=1
fi
[ "$status" -ne 0 ] || [ "$(grep -c "^PASS flat_timing $mode $corner" "$log")" -eq 3 ] || failed=1
exit $failed
