# Final timing of the routed level, one corner a session as sign-off reads
# it: setup at SS, hold at FF, in the func mode
source flow/pnr_common.tcl
set corner $::env(CORNER)

read_timing_views $corner
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc

set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set report $build/final_timing_$corner.rpt
set file [open $report w]
puts $file [format "%s WNS at %s  %.1f ps" [expr {$path_delay eq "max" ? "setup" : "hold"}] $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]
puts $file "worst endpoints"
foreach end [find_timing_paths -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "  %8.1f ps  %s" [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}
close $file
report_checks -path_delay $path_delay -group_path_count 3 -format full_clock_expanded >> $report
puts [exec head -n 12 $report]
