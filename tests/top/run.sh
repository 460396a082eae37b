#!/bin/sh
# Unit tests of the top's own units (Verilator)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/top
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module merge_tb -Mdir "$work/merge" \
  "$root/rtl/vd_merge.sv" "$root/tests/top/merge_tb.sv" > "$work/merge_build.log"
"$work/merge/Vmerge_tb" | tee "$work/merge.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module ingress_tb -Mdir "$work/ingress" \
  "$root/rtl/vd_pkg.sv" "$root/rtl/vd_reset.sv" "$root/rtl/vd_ingress.sv" "$root/rtl/vd_config.sv" \
  "$root/tests/top/ingress_tb.sv" > "$work/ingress_build.log"
"$work/ingress/Vingress_tb" | tee "$work/ingress.log"

grep -q '^PASS merge_tb' "$work/merge.log"
grep -q '^PASS ingress_tb' "$work/ingress.log"
