#!/bin/sh
# Post-tree power of one level: stage_power.sh LEVEL DATABASE [START_NS END_NS]
# RTL_DIR holds the RTL around the level's netlist (rtl by default).
# POWER_ROOT takes LEVEL/stage_power/STAGE.txt (the database's build folder
# by default), and the top reads its partitions' figures there.
set -eu
level=$1
database=$2
start_ns=${3:-856.026}
end_ns=${4:-4855.626}
rtl_dir=${RTL_DIR:-rtl}
stage=$(basename "$database" .odb)
power_root=${POWER_ROOT:-$(dirname "$(dirname "$database")")}
out=$power_root/$level/stage_power
work=$out/$stage
cells=build/cells/asap7_cells.v

fail() {
  echo "ERROR stage_power: $1"
  exit 1
}

# A file written again with the same content keeps its date, so that the
# simulation is not built again for it.
update() {
  if cmp -s "$1.new" "$1"; then
    rm "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# Inputs
[ -f flow/common.tcl ] && [ -f tb/naos_vd_tb.sv ] || fail "run from the checkout root"
case $level in
  vd_lane | vd_staging | naos_vd) ;;
  *) fail "unknown level $level" ;;
esac
[ -f "$database" ] || fail "$database is missing"
[ -f "$cells" ] || fail "$cells is missing (make $cells)"
[ -d "$rtl_dir" ] || fail "$rtl_dir is missing"
awk -v start="$start_ns" -v end="$end_ns" \
  'BEGIN { exit !(start ~ /^[0-9.]+$/ && end ~ /^[0-9.]+$/ && start + 0 < end + 0) }' \
  || fail "window $start_ns-$end_ns ns is not a start and a later end"
mkdir -p "$work"
rm -f "$out/$stage.txt"

# Netlist of the level
LEVEL=$level DATABASE=$database STEP=netlist NETLIST=$work/netlist.v.new \
  openroad -no_init -no_splash -exit scripts/stage_power.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "netlist of $level failed"; }
update "$work/netlist.v"

# Sources: the level's netlist and the rest of the slice as RTL
# Each RTL file holds the module it is named after, so the level's own file
# is left out and every copy of the level takes the netlist.
rtl=$(python3 -c "
import json, sys
files = json.load(open('design.json'))['files']
print(' '.join(sys.argv[1] + name[3:] for name in files if name != 'rtl/' + sys.argv[2] + '.sv'))
" "$rtl_dir" "$level") || fail "design.json is not read"
sources="$cells $rtl $rtl_dir/models/ICGx1_ASAP7_75t_R.sv $work/netlist.v tb/naos_vd_tb.sv scripts/stage_power_window.sv"
for file in $sources; do
  [ -f "$file" ] || fail "$file is missing"
done

# Waveform scope: the bench's instance of the level
if [ "$level" = naos_vd ]; then
  instance=dut
else
  instance=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['instance'])" \
    "designs/$level.json") || fail "designs/$level.json names no bench instance"
fi
scope=stage_power_window.bench.$instance

# Only the level's scope is dumped. At the top the partitions are RTL, and
# only their own ports and signals are kept, not those of their submodules.
{
  echo '`verilator_config'
  echo "tracing_off -scope \"stage_power_window.*\""
  echo "tracing_on -scope \"$scope\""
  if [ "$level" = naos_vd ]; then
    for partition in $(awk '$1 == "vd_lane" || $1 == "vd_staging" { print $2 }' "$work/netlist.v"); do
      echo "tracing_off -scope \"$scope.$partition.*.*\""
    done
  fi
} > "$work/trace.vlt.new"
update "$work/trace.vlt"

# Simulator, built again when a source is newer
binary=$work/obj/sim
for file in $sources "$work/trace.vlt"; do
  if [ ! -x "$binary" ] || [ "$file" -nt "$binary" ]; then
    rm -f "$binary"
    break
  fi
done
if [ ! -x "$binary" ]; then
  echo "stage_power: building the simulation of $level (Verilator, 4 jobs)"
  verilator --binary --trace --trace-underscore --top-module stage_power_window \
    -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 -Mdir "$work/obj" -o sim \
    "$work/trace.vlt" $sources > "$work/verilator.log" 2>&1 \
    || { grep '%Error' "$work/verilator.log" | head -n 20; fail "the simulation of $level does not build"; }
fi

# Workload run
dump=$work/dump.vcd
window=$work/window.vcd
rm -f "$dump" "$window"
timeout 3600 "$binary" +test=workload +dump_start_ns="$start_ns" +dump="$dump" > "$work/bench.log" 2>&1 || true
grep -E '^(FIGURE|BENCH|ERROR)' "$work/bench.log" || true
grep -qx 'BENCH PASS' "$work/bench.log" || fail "the workload run does not pass (see $work/bench.log)"

# Window of the dump
# The dump opens at the start. Changes up to the end are kept, so that the
# window counts exactly one edge of each clock cycle.
[ -s "$dump" ] || fail "the run wrote no waveform, so it ended before the window's start"
grep -q '^\$timescale 1ps \$end$' "$dump" || fail "$dump is not in picoseconds"
start_ps=$(awk -v ns="$start_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
end_ps=$(awk -v ns="$end_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
grep -n '^#' "$dump" > "$work/times.txt"
first=$(awk -F ':#' 'NR == 1 { print $2 }' "$work/times.txt")
last=$(awk -F ':#' 'END { print $2 }' "$work/times.txt")
[ "$first" = "$start_ps" ] || fail "the dump opens at ${first:-no} ps, not at the window's start ($start_ps ps)"
[ "$last" -ge "$end_ps" ] || fail "the run ends at $last ps, before the window's end ($end_ps ps)"
cut=$(awk -F ':#' -v end="$end_ps" '$2 + 0 > end { print $1; exit }' "$work/times.txt")
if [ -n "$cut" ]; then
  head -n $((cut - 1)) "$dump" > "$window"
else
  cp "$dump" "$window"
fi
awk -F ':#' -v end="$end_ps" '$2 + 0 == end { found = 1 } END { exit found }' "$work/times.txt" \
  && echo "#$end_ps" >> "$window"
rm "$dump"

# SRAM clock pins' toggles in the waveform itself, for the power session to
# compare with the activity that it uses
awk '$1 ~ /^(fakeram_256x64|fakeram7_256x32|fakeregfile_128x64|fakeregfile_64x64)$/ { sub(/^\\/, "", $2); print $2 }' \
  "$work/netlist.v" > "$work/srams.txt"
awk 'NR == FNR { sram[$1] = 1; next }
  $1 == "$scope" { path[++depth] = $3; next }
  $1 == "$upscope" { depth--; next }
  $1 == "$var" && (path[depth] in sram) && $5 ~ /^[rw]?clk$/ { print $4, path[depth] "/" $5 }
  $1 == "$enddefinitions" { exit }' "$work/srams.txt" "$window" > "$work/sram_codes.txt"
awk '{ print "0" $1; print "1" $1 }' "$work/sram_codes.txt" > "$work/sram_patterns.txt"
changes=$(awk -F ':#' 'NR == 2 { print $1 }' "$work/times.txt")
tail -n +"${changes:-1}" "$window" | grep -x -F -f "$work/sram_patterns.txt" | cut -c2- | sort | uniq -c \
  | awk 'NR == FNR { count[$2] = $1; next } { print $2, count[$1] + 0 }' - "$work/sram_codes.txt" \
  > "$work/sram_clocks.txt"

# Power
LEVEL=$level DATABASE=$database STEP=power OUT=$out VCD=$window SRAM_CLOCKS=$work/sram_clocks.txt \
  SCOPE=$(echo "$scope" | tr . /) START_NS=$start_ns END_NS=$end_ns POWER_ROOT=$power_root \
  openroad -no_init -no_splash -exit scripts/stage_power.tcl > "$work/power.log" 2>&1 || true
grep -v '^\[INFO\|^\[WARNING' "$work/power.log" | grep -v '^$' || true
[ -f "$out/$stage.txt" ] || fail "no figures for $level $stage (see $work/power.log)"
rm "$window"
sed -n 's/^summary //p' "$out/$stage.txt"
