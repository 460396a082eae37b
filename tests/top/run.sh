#!/bin/sh
# Unit test of the output merge (Verilator)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/top
mkdir -p "$work"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module merge_tb -Mdir "$work/merge" \
  "$root/rtl/vd_merge.sv" "$root/tests/top/merge_tb.sv" > "$work/merge_build.log"
"$work/merge/Vmerge_tb" | tee "$work/merge.log"
grep -q '^PASS merge_tb' "$work/merge.log"
