#!/bin/sh
# Scan shift simulation of one level: scan_shift.sh LEVEL [STAGE]
# STAGE names the database, build/LEVEL/STAGE.odb (final by default, or
# b0/final). The top is simulated with the partitions' netlists of the same
# stage. The files go to build/LEVEL/scan_shift beside the database.
set -eu
level=$1
stage=${2:-final}
cells=build/cells/asap7_cells.v
partitions="vd_lane vd_staging"

[ -f "$cells" ] || { echo "ERROR scan_shift: $cells is missing"; exit 1; }

netlist() {
  out=$(dirname "build/$1/$stage")/scan_shift
  mkdir -p "$out"
  LEVEL=$1 DATABASE=build/$1/$stage.odb OUT=$out \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl > "$out/openroad.log" 2>&1 \
    || { tail -n 20 "$out/openroad.log"; echo "ERROR scan_shift: netlist of $1 failed"; exit 1; }
  grep "^scan_shift:" "$out/openroad.log"
}

netlists=""
if [ "$level" = naos_vd ]; then
  for partition in $partitions; do
    netlist "$partition"
    netlists="$netlists $(dirname "build/$partition/$stage")/scan_shift/netlist.v"
  done
fi
netlist "$level"
out=$(dirname "build/$level/$stage")/scan_shift

models="rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
  rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb $cells $models $netlists \
  "$out/netlist.v" "$out/scan_shift_tb.sv" > "$out/iverilog.log" 2>&1 \
  || { tail -n 20 "$out/iverilog.log"; echo "ERROR scan_shift: $level does not elaborate"; exit 1; }
if grep "expects [0-9]* bit(s), given" "$out/iverilog.log"; then
  echo "ERROR scan_shift: ports of different widths between the levels' netlists"
  exit 1
fi
vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || true
cat "$out/scan_shift.log"
grep -qx "SCAN SHIFT PASS $level" "$out/scan_shift.log"
