#!/bin/sh
# Four-state reset simulation of one level, on its RTL and on its synthesized
# netlist: reset_x.sh LEVEL
# The top's netlist keeps the partitions as boxes, so their own synthesized
# netlists are read beside it.
set -u
level=$1
out=build/$level/reset_x
cells=build/cells/asap7_cells.v
bench=tests/reset/${level}_reset_tb.sv
mkdir -p "$out"

if [ "$level" = naos_vd ]; then
  design=design.json
  netlists="build/vd_staging/1_synth.v build/vd_lane/1_synth.v build/naos_vd/1_synth.v"
else
  design=designs/$level.json
  netlists=build/$level/1_synth.v
fi
models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
  rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || exit 1

failed=0
simulate() {
  view=$1
  shift
  for file in "$@"; do
    [ -f "$file" ] || { echo "ERROR reset_x: $file is missing ($view)"; failed=1; return; }
  done
  iverilog -g2012 -o "$out/$view.vvp" -s "${level}_reset_tb" "$@" > "$out/$view.build.log" 2>&1 \
    || { tail -n 20 "$out/$view.build.log"; echo "ERROR reset_x: $level $view does not elaborate"; failed=1; return; }
  if grep "expects [0-9]* bit(s), given" "$out/$view.build.log"; then
    echo "ERROR reset_x: ports of different widths between the levels ($view)"
    failed=1
    return
  fi
  vvp -n "$out/$view.vvp" > "$out/$view.log" 2>&1
  echo "$level $view:"
  grep -v '\$finish called' "$out/$view.log"
  grep -qx "RESET X PASS $level" "$out/$view.log" || failed=1
}

simulate rtl rtl/models/ICGx1_ASAP7_75t_R.sv $rtl "$bench"
simulate netlist $cells $models rtl/vd_pkg.sv $netlists "$bench"
exit $failed
