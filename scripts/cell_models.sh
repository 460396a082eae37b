#!/bin/sh
# Verilog models of the ASAP7 standard cells, from the typical Liberty views
# The clock gate has a state table that read_liberty cannot model, so it is
# left out here and taken from rtl/models.
set -eu
out=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$out")"

libs=""
for flavour in RVT LVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
      SIMPLE_${flavour}_TT_nldm_211120.lib.gz; do
    lib=$lib_dir/asap7sc7p5t_$group
    [ -f "$lib" ] || { echo "ERROR cell_models: $lib is missing"; exit 1; }
    libs="$libs $lib"
  done
done

TMPDIR=/tmp yosys -q -l "$out.log" -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out.tmp"
mv "$out.tmp" "$out"
echo "cell_models: $(grep -c '^module' "$out") cells in $out"
