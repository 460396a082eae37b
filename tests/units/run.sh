#!/bin/sh
# Unit benches of the table-beat admission and of the subset table's write queue (Icarus)
cd "$(dirname "$0")/../.."
out=${OUT:-build/units/units}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

failed=0
bench() {
  name=$1
  shift
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$@" > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "FAIL $name: does not elaborate"
    failed=1
    return
  fi
  # A crash or a time-out leaves no PASS line, and that is a failure.
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -v '\$finish called' "$out/$name.log" | tail -n 20
  if ! grep -qx "PASS $name" "$out/$name.log"; then
    echo "FAIL $name: no pass line in $out/$name.log"
    failed=1
  fi
}

bench admission_tb $rtl/vd_pkg.sv $rtl/vd_reset.sv $rtl/vd_ingress.sv $rtl/vd_config.sv \
  tests/units/admission_tb.sv
bench subset_table_tb $rtl/models/ICGx1_ASAP7_75t_R.sv $rtl/models/fakeram7_256x32.sv \
  $rtl/vd_clock_gate.sv $rtl/vd_subset_table.sv tests/units/subset_table_tb.sv

if [ $failed = 0 ]; then
  echo "PASS unit benches"
else
  echo "FAIL unit benches"
fi
exit $failed
