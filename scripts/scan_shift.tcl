# Netlist and shift testbench of one level for the scan shift simulation
# Run by scripts/scan_shift.sh with LEVEL, DATABASE and OUT set.

set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(OUT)
source flow/common.tcl

if {![file exists $database]} {
  puts "ERROR scan_shift: $database is missing"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "naos_vd"} {
  foreach lef [lindex [block_views build SS] 0] {
    if {![file exists $lef]} {
      puts "ERROR scan_shift: $lef is missing"
      exit 1
    }
    read_lef $lef
  }
}
read_db $database
set block [ord::get_db_block]

# Netlist without the cells that have no signal pins (taps, end caps, fill)
set physical {}
foreach inst [$block getInsts] {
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
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_shift: wrote $out/netlist.v"

# Chain files
proc read_chains {file} {
  if {![file exists $file]} {
    puts "ERROR scan_shift: $file is missing"
    exit 1
  }
  set chains {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> k in_port out_port length]} {
      dict set chains $k length $length
      dict set chains $k flops {}
    } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> k position name]} {
      if {$position != [llength [dict get $chains $k flops]] + 1} {
        puts "ERROR scan_shift: $file lists position $position of chain $k out of order"
        exit 1
      }
      dict with chains $k {
        lappend flops $name
      }
    } else {
      puts "ERROR scan_shift: $file: unread line '$line'"
      exit 1
    }
  }
  close $handle
  dict for {k chain} $chains {
    if {[dict get $chain length] != [llength [dict get $chain flops]]} {
      puts "ERROR scan_shift: $file: chain $k lists [llength [dict get $chain flops]] flops, not [dict get $chain length]"
      exit 1
    }
  }
  return $chains
}

# Partition's scan_in pin behind a top scan_in port, through repeaters
proc block_scan_pin {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return [list [$inst getName] [[$iterm getMTerm] getName]]
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# Every chain of the level, each with its port, length and flops as
# hierarchical names in the netlist
proc escaped {name} {
  return "\\$name "
}

set chains {}
dict for {k chain} [read_chains build/$level/scan_chains.txt] {
  set names {}
  foreach flop [dict get $chain flops] {
    lappend names [escaped $flop]
  }
  dict set chains $k [list [dict get $chain length] $names]
}

if {$level eq "naos_vd"} {
  array set partition_chains {}
  foreach partition $block_names {
    set partition_chains($partition) [read_chains build/$partition/scan_chains.txt]
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k] || [dict exists $chains $k]} {
      continue
    }
    set pin [block_scan_pin [$bterm getNet]]
    if {![llength $pin]} {
      puts "ERROR scan_shift: scan_in\[$k\] reaches no partition and no chain of the top"
      exit 1
    }
    lassign $pin instance port
    set master [[$block findInst $instance] getMaster]
    regexp {\[(\d+)\]} $port -> j
    set partition [$master getName]
    set chain [dict get $partition_chains($partition) $j]
    set names {}
    foreach flop [dict get $chain flops] {
      lappend names "[escaped $instance].[escaped $flop]"
    }
    dict set chains $k [list [dict get $chain length] $names]
    puts "scan_shift: scan_in\[$k\] enters $instance ($partition) chain $j"
  }
}

# Ports: clock, enable and chains driven, every other input held low
set inputs {}
set width 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  if {$base eq "scan_in"} {
    incr width
  }
  if {[$bterm getIoType] eq "INPUT" && $base ni {clk scan_en scan_in} && $base ni $inputs} {
    lappend inputs $base
  }
}
if {$width != [dict size $chains]} {
  puts "ERROR scan_shift: $width scan_in ports, [dict size $chains] chains"
  exit 1
}

set longest 0
dict for {k chain} $chains {
  set longest [expr {max($longest, [lindex $chain 0])}]
}
set cycles [expr {$longest + 64}]

# Testbench
set handle [open $out/scan_shift_tb.sv w]
puts $handle "// Scan shift testbench of $level, generated by scripts/scan_shift.tcl"
puts $handle "`timescale 1ns/1ps"
puts $handle "module scan_shift_tb;"
puts $handle "  localparam int CHAINS = $width;"
puts $handle "  localparam int CYCLES = $cycles;"
puts $handle ""
puts $handle "  logic clk = 1'b0;"
puts $handle "  logic \[CHAINS-1:0\] scan_in = '0;"
puts $handle "  wire \[CHAINS-1:0\] scan_out;"
puts $handle "  logic pattern \[CHAINS\]\[CYCLES\];"
puts $handle "  int length \[CHAINS\];"
puts $handle "  int errors \[CHAINS\];"
puts $handle "  int flop_errors \[CHAINS\];"
puts $handle "  int total = 0;"
puts $handle "  logic \[30:0\] lfsr;"
puts $handle ""
puts $handle "  $level dut ("
puts $handle "    .clk      (clk),"
puts $handle "    .scan_en  (1'b1),"
puts $handle "    .scan_in  (scan_in),"
foreach input $inputs {
  puts $handle "    .$input ('0),"
}
puts $handle "    .scan_out (scan_out)"
puts $handle "  );"
puts $handle ""
puts $handle "  // QN at position p holds the bit shifted in p cycles before the end, inverted p times"
puts $handle "  task automatic check_flop(input int chain, input int position, input logic value);"
puts $handle "    logic expected;"
puts $handle "    expected = pattern\[chain\]\[CYCLES - position\] ^ position\[0\];"
puts $handle "    if (value !== expected) begin"
puts $handle "      if (flop_errors\[chain\] < 5)"
puts $handle "        \$display(\"chain %0d position %0d: QN %b, expected %b\", chain, position, value, expected);"
puts $handle "      flop_errors\[chain\]++;"
puts $handle "    end"
puts $handle "  endtask"
puts $handle ""
puts $handle "  initial begin"
dict for {k chain} $chains {
  puts $handle "    length\[$k\] = [lindex $chain 0];"
}
puts $handle "    // a 31-bit LFSR a chain, each from its own seed"
puts $handle "    for (int c = 0; c < CHAINS; c++) begin"
puts $handle "      lfsr = 31'h1234567 + c * 31'h9e3779;"
puts $handle "      errors\[c\] = 0;"
puts $handle "      flop_errors\[c\] = 0;"
puts $handle "      for (int t = 0; t < CYCLES; t++) begin"
puts $handle "        lfsr = {lfsr\[29:0\], lfsr\[30\] ^ lfsr\[27\]};"
puts $handle "        pattern\[c\]\[t\] = lfsr\[0\];"
puts $handle "      end"
puts $handle "    end"
puts $handle ""
puts $handle "    // shift, scan_out compared once the first bit has crossed the chain"
puts $handle "    for (int t = 0; t < CYCLES; t++) begin"
puts $handle "      for (int c = 0; c < CHAINS; c++)"
puts $handle "        scan_in\[c\] = pattern\[c\]\[t\];"
puts $handle "      #5 clk = 1'b1;"
puts $handle "      #5 clk = 1'b0;"
puts $handle "      for (int c = 0; c < CHAINS; c++) begin"
puts $handle "        if (t >= length\[c\] - 1 && scan_out\[c\] !== (pattern\[c\]\[t - length\[c\] + 1\] ^ length\[c\]\[0\])) begin"
puts $handle "          if (errors\[c\] < 5)"
puts $handle "            \$display(\"chain %0d cycle %0d: scan_out %b, expected %b\", c, t, scan_out\[c\], pattern\[c\]\[t - length\[c\] + 1\] ^ length\[c\]\[0\]);"
puts $handle "          errors\[c\]++;"
puts $handle "        end"
puts $handle "      end"
puts $handle "    end"
puts $handle ""
puts $handle "    // every flop in its listed place"
dict for {k chain} $chains {
  set position 1
  foreach name [lindex $chain 1] {
    puts $handle "    check_flop($k, $position, dut.$name.QN);"
    incr position
  }
}
puts $handle ""
puts $handle "    for (int c = 0; c < CHAINS; c++) begin"
puts $handle "      \$display(\"chain %0d: %0d flops, %0d bits shifted, %0d scan_out mismatches, %0d flops out of place\","
puts $handle "               c, length\[c\], CYCLES, errors\[c\], flop_errors\[c\]);"
puts $handle "      total += errors\[c\] + flop_errors\[c\];"
puts $handle "    end"
puts $handle "    if (total == 0)"
puts $handle "      \$display(\"SCAN SHIFT PASS $level\");"
puts $handle "    else"
puts $handle "      \$display(\"SCAN SHIFT FAIL $level\");"
puts $handle "    \$finish;"
puts $handle "  end"
puts $handle ""
puts $handle "endmodule"
close $handle
puts "scan_shift: wrote $out/scan_shift_tb.sv, [dict size $chains] chains, $cycles cycles"
