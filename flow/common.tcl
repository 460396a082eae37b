# ASAP7 views for every stage, read in place from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours
# The first one gives the flops, tie cells and clock buffers.
if {[info exists ::env(VT_LIST)] && [string trim $::env(VT_LIST)] ne ""} {
  set vt_list $::env(VT_LIST)
} else {
  set vt_list {RVT LVT SLVT}
}
proc vt_suffix {flavour} {
  return [string map {VT ""} $flavour]
}
set primary_suffix [vt_suffix [lindex $vt_list 0]]

set flop_cell DFFHQNx1_ASAP7_75t_$primary_suffix
set scan_flop_cell SDFHx1_ASAP7_75t_$primary_suffix
set clock_gate_cell ICGx1_ASAP7_75t_$primary_suffix
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set buffer_cell BUFx2_ASAP7_75t_$primary_suffix
set port_driver_cell BUFx4_ASAP7_75t_R

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[vt_suffix $flavour]_1x_220121a.lef
}

set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Corners
# Each macro has a typical view only, so it is read at every corner and
# carries its own derate in the constraints.
set corners {SS TT FF}
array set corner_role {SS slow TT typical FF fast}

proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach flavour $vt_list {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# Hardened partitions as the top reads them
set block_names {vd_staging vd_lane}
proc block_views {build corner} {
  global block_names
  set lefs {}
  set libs {}
  foreach block $block_names {
    lappend lefs $build/$block/$block.lef
    lappend libs $build/$block/${block}_$corner.lib
  }
  return [list $lefs $libs]
}

# A level's database for the project's own scripts, with the LEFs it needs
# (at the top, the partitions' routed abstracts). CHECK names the script
# in the errors.
proc read_level_database {level database check} {
  global tech_lef cell_lefs macro_lefs
  set block_lefs {}
  if {$level eq "naos_vd"} {
    set block_lefs [lindex [block_views build SS] 0]
  }
  foreach file [concat [list $database] $block_lefs] {
    if {![file exists $file]} {
      puts "ERROR $check: $file is missing"
      exit 1
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_db $database
}

# The block's netlist without the cells that have no signal pins (taps,
# end caps, fill), for the netlist simulations
proc write_signal_netlist {file} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $file
}

# Cells kept out
# The platform bars the small xp cells to ease congestion. DFFHQx4 has no
# scan twin, so every flop is mapped to DFFHQNx1 and swapped for SDFHx1.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*}

# Placement and repair keep the same bar. The hold cells (HB1 to HB4) are
# among the xp cells and stay barred there, because the resizer would take
# them as port and repair buffers. They are freed for hold repair alone,
# where one HB4 gives about 36 ps at FF against 14 for a BUFx2.
set dont_use_flow {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Tool threads
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
} else {
  set threads 4
}
