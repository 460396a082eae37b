#!/bin/sh
# Staging unit bench on Verilator and on Icarus (four-state), every case
# checked against the reference model
set -e
cd "$(dirname "$0")/../.."
work=${OUT:-build/staging_dev/bench}
rtl=${RTL_DIR:-rtl}
cases="python3 tests/staging/staging_cases.py"
sources="$rtl/vd_pkg.sv $rtl/vd_clock_gate.sv $rtl/models/ICGx1_ASAP7_75t_R.sv
  $rtl/models/fakeregfile_128x64.sv $rtl/vd_sample_buffer.sv $rtl/vd_stage_write.sv
  $rtl/vd_stage_read.sv $rtl/vd_preslicer.sv $rtl/vd_staging.sv tests/staging/staging_tb.sv"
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
