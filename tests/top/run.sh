#!/bin/sh
# Unit tests of the top's own units (Verilator)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${OUT:-$root/build/units/top}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$work"

# A port left open is an error here, not a warning.
flags="--binary --timing -j 2 -Wno-fatal -Werror-PINMISSING -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC"

verilator $flags --top-module merge_tb -Mdir "$work/merge" \
  "$rtl/vd_merge.sv" "$root/tests/top/merge_tb.sv" > "$work/merge_build.log"
"$work/merge/Vmerge_tb" | tee "$work/merge.log"

verilator $flags --top-module ingress_tb -Mdir "$work/ingress" \
  "$rtl/vd_pkg.sv" "$rtl/vd_reset.sv" "$rtl/vd_ingress.sv" "$rtl/vd_config.sv" \
  "$root/tests/top/ingress_tb.sv" > "$work/ingress_build.log"
"$work/ingress/Vingress_tb" | tee "$work/ingress.log"

if grep -q '^PASS merge_tb' "$work/merge.log" && grep -q '^PASS ingress_tb' "$work/ingress.log"; then
  echo "PASS top unit benches"
else
  echo "FAIL top unit benches"
  exit 1
fi
