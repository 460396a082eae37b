#!/bin/sh
# Lane unit bench: vectors from the reference model, then Verilator (or Icarus with SIM=icarus)
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/units/lane}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
python3 tests/lane/gen_vectors.py "$out/vectors"

sources="$rtl/vd_pkg.sv $rtl/models/ICGx1_ASAP7_75t_R.sv $rtl/models/fakeram_256x64.sv
  $rtl/models/fakeram7_256x32.sv $rtl/models/fakeregfile_64x64.sv $rtl/vd_clock_gate.sv
  $rtl/vd_bm_acs.sv $rtl/vd_survivor_mem.sv $rtl/vd_subset_table.sv $rtl/vd_traceback.sv
  $rtl/vd_reorder.sv $rtl/vd_lane.sv tests/lane/vd_lane_tb.sv"

if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$out/vd_lane_tb.vvp" -s vd_lane_tb $sources
  vvp -n "$out/vd_lane_tb.vvp" +dir="$out/vectors" | tee "$out/lane_tb.log"
else
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module vd_lane_tb \
    --Mdir "$out/obj_dir" -o vd_lane_tb $sources > "$out/verilator_build.log"
  "$out/obj_dir/vd_lane_tb" +dir="$out/vectors" | tee "$out/lane_tb.log"
fi

# The verdict is the bench's own last line; a crash or a watchdog leaves none.
if grep -qx "BENCH PASS" "$out/lane_tb.log" && ! grep -q "BENCH FAIL" "$out/lane_tb.log"; then
  echo "PASS lane bench"
else
  echo "FAIL lane bench"
  exit 1
fi
