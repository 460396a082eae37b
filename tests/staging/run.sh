#!/bin/sh
# Staging unit bench on Verilator and on Icarus (four-state), every case
# checked against the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/staging_dev/bench
cases="python3 $root/tests/staging/staging_cases.py"
sources="$root/rtl/vd_pkg.sv $root/rtl/vd_clock_gate.sv $root/rtl/models/ICGx1_ASAP7_75t_R.sv
  $root/rtl/models/fakeregfile_128x64.sv $root/rtl/vd_sample_buffer.sv $root/rtl/vd_stage_write.sv
  $root/rtl/vd_stage_read.sv $root/rtl/vd_preslicer.sv $root/rtl/vd_staging.sv $root/tests/staging/staging_tb.sv"
mkdir -p "$work/verilator" "$work/icarus"
$cases gen "$work"

verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module staging_tb -Mdir "$work/obj" $sources > "$work/verilator_build.log"
iverilog -g2012 -o "$work/staging_tb.vvp" $sources

status=0
for name in $($cases list); do
  cp "$work/$name.stim" "$work/verilator/"
  cp "$work/$name.stim" "$work/icarus/"
  "$work/obj/Vstaging_tb" +stim="$work/$name.stim" +log="$work/verilator/$name.log" > "$work/verilator/$name.out"
  vvp -n "$work/staging_tb.vvp" +stim="$work/$name.stim" +log="$work/icarus/$name.log" > "$work/icarus/$name.out"
  for simulator in verilator icarus; do
    printf '%-10s' "$simulator"
    $cases check "$work/$simulator" "$name" || status=1
  done
done
exit $status
