# Hand-off layout views of a routed level: abstract LEF and parasitics
source flow/common.tcl
set_thread_count $threads
set level $::env(LEVEL)
set source $::env(SOURCE)
set out $::env(OUT)

read_db $source/final.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Parasitics with the platform's rules, as the finish stage extracts them
# The rules hold one process corner (DensityModel 0), so the one SPEF
# serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$level.spef
