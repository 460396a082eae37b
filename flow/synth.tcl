# Synthesis of one level (yosys -c), flat inside the level
yosys -import
source [file dirname [info script]]/common.tcl

set level $::env(LEVEL)
set out $::env(OUT)
set period $::env(CLOCK_PERIOD)
file mkdir $out

# Cell and macro views
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL, package first
# At the top the partitions are black boxes with their ports, because the
# top is placed against their abstracts.
set sources [list rtl/vd_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set boxes {}
if {$level eq "naos_vd"} {
  foreach block $block_names {
    lappend boxes --blackboxed-module $block
  }
}
read_slang --threads $threads --ignore-assertions --top $level {*}$boxes {*}$sources
hierarchy -check -top $level

# Kept copies
# The front end drops (* keep *) on the registers of an instantiated module,
# so the copies that the RTL keeps apart would merge: the reset's west and
# east edge registers, the add-compare-select bank selects and the sample
# pick of the stage reader. Their drivers are kept here by name. Merged, the
# one reset register sat at the west pin, 590 um from lanes 2 and 3.
set kept {c:$driver$*edge_*_rst_n c:$driver$*in_bank0 c:$driver$*in_bank1 c:$driver$*g_pick*.pick}
setattr -set keep 1 {*}$kept
puts "Kept register copies: [llength [split [string trim [tee -q -s result.string select -list {*}$kept]] \n]]"

# The front end hands a boxed instance its module's generate variables as
# parameters. A hardened partition takes none, so they are removed.
if {$level eq "naos_vd"} {
  foreach block $block_names {
    set dump [tee -q -s result.string dump t:$block]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
      setparam -unset $name t:$block
    }
  }
}

# Generic synthesis
# No adder map: ABC maps the arithmetic from gates, which was faster than
# the kit's full and half adders on ASAP7.
synth -top $level -flatten -noabc
opt_clean -purge

# Register names
# Every flop is named after the RTL bit it holds, so that equivalence
# matches registers by name.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# A flop named after the output bit it drives would share its name with the
# port's net. Parasitics name a net's inner nodes NET:N and an instance's pins
# INSTANCE:PIN, so a reader that finds the instance first loses those nodes
# (the port nets had partial parasitics in the first routed sign-off). Such
# flops take the usual register suffix: NAME_reg[BIT].
set output_ports {}
foreach entry [split [tee -q -s result.string select -list o:*] \n] {
  if {[string match $level/* $entry]} { dict set output_ports [string range $entry [string length $level/] end] 1 }
}
set flop_names [split [tee -q -s result.string select -list {t:$_*DFF*}] \n]
yosys cd $level
set renamed 0
foreach entry $flop_names {
  if {![string match $level/* $entry]} continue
  set name [string range $entry [string length $level/] end]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && [dict exists $output_ports $base]} {
    yosys rename $name "${base}_reg\[$bit\]"
    incr renamed
  } elseif {[dict exists $output_ports $name]} {
    yosys rename $name "${name}_reg"
    incr renamed
  }
}
yosys cd ..
puts "Flops renamed apart from their output ports: $renamed"

# Flops
set dont_use {}
foreach pattern $dont_use_synth {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib {*}$dont_use
opt -purge

# Logic, for delay at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

# ABC's view of the flavours
# Each flavour has the same cell areas, so ABC would choose among them at
# random wherever delay allows. In its own copies of the views the faster
# flavours cost more area, so that it spends them only where delay needs
# them and the SLVT share stays well under its limit.
array set area_cost {RVT 1.0 LVT 1.2 SLVT 1.6}
set abc_libs {}
foreach lib [corner_libs SS] {
  regexp {_(R|L|SL)VT_} $lib -> flavour
  set cost $area_cost(${flavour}VT)
  if {$cost == 1.0} {
    lappend abc_libs -liberty $lib
    continue
  }
  set handle [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set costed ""
  set start 0
  foreach {match head value} [regexp -all -inline -indices {(\n\s*area\s*:\s*)([0-9.eE+-]+)} $text] {
    append costed [string range $text $start [lindex $value 0]-1]
    append costed [expr {$cost * [string range $text {*}$value]}]
    set start [expr {[lindex $value 1] + 1}]
  }
  append costed [string range $text $start end]
  set copy $out/abc_[file rootname [file tail [file rootname $lib]]].lib
  set handle [open $copy w]
  puts -nonewline $handle $costed
  close $handle
  lappend abc_libs -liberty $copy
}

set liberties {}
foreach lib [corner_libs SS] {
  lappend liberties -liberty $lib
}
setundef -zero
abc -D $period -constr $constraints {*}$abc_libs {*}$dont_use \
  -script "+strash;&get,-n;&st;&dch;&nf,-D,$period;&st;&syn2;&if,-g,-K,6;&synch2;&nf,-D,$period;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# Every flop must have its scan twin
select -assert-none t:DFF* t:$flop_cell %d
select -assert-none t:DHL* t:DLL* {t:$_*}
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
set views $liberties
foreach lib $macro_libs {
  lappend views -liberty $lib
}
tee -q -o $out/1_synth.stat stat -top $level {*}$views

# Cell counts
# Buffers and ties are counted apart from the logic, and the SLVT share is
# held to the specification's limit of 35% of the level's cells.
array set count {logic 0 flops 0 buffers 0 ties 0 clock_gates 0 macros 0 cells 0 SL 0 L 0 R 0}
set handle [open $out/1_synth.stat]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> number type]} continue
  if {![regexp {^(\S+)_ASAP7_75t_(R|L|SL)$} $type -> base flavour]} {
    if {$type in $macro_names} {
      incr count(macros) $number
    }
    continue
  }
  switch -glob $base {
    DFF* { set group flops }
    ICG* { set group clock_gates }
    BUF* - HB* { set group buffers }
    TIE* { set group ties }
    default { set group logic }
  }
  incr count($group) $number
  incr count($flavour) $number
  incr count(cells) $number
}
close $handle

set slvt_share [expr {100.0 * $count(SL) / max(1, $count(cells))}]
set summary [format "%s: %d cells (logic %d, flops %d, clock gates %d, buffers %d, ties %d), %d macros, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $level $count(cells) $count(logic) $count(flops) $count(clock_gates) $count(buffers) $count(ties) $count(macros) \
  $count(L) $count(R) $count(SL) $slvt_share]
set handle [open $out/1_synth.stat a]
puts $handle "\n$summary"
close $handle
log $summary
if {$slvt_share > 35.0} {
  error "SLVT share $slvt_share% is over the limit of 35%"
}
