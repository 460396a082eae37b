# Power grid
source flow/pnr_common.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "naos_vd"} {
  # Partition grid
  # Rails on M1 and M2, M5 and M6 straps 5.4 um apart for each net, and the
  # M6 straps are the block's supply pins, which the top joins from M7.
  # The first M5 strap starts 0.54 um in from the west edge: at 0.3 its M4
  # via pads stood 8 nm from the ends of the 0.24 um record pins there,
  # under the 40 nm end spacing of M4 (M4.S.2 in the first routed sign-off).
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAMs
  # Their supply pins are M4 bars across the macro, joined where the core
  # grid's M5 straps cross them.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names \
    -halo [lrepeat 4 $keep_out($level)]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # Top grid
  # The top's own rows get rails and M5 and M6 straps as in the partitions.
  # M7 straps run over the whole die, a VDD and VSS pair every 2.7 um, and
  # every 21.6 um M8 strap of the chip crosses them. The partitions draw
  # their current through the V6 vias onto their 0.288 um M6 pins (1.3 ohm
  # a micron), and the IR analysis puts a partition's current in at the
  # middle and both ends of each pin. At a 10.8 um pitch those points lay up
  # to 4.8 um along the pin from the nearest via, and the top read 1.75% over
  # staging. M7 can be no wider than 0.544 um, so the pitch is what we have.
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # V6 cuts at the default 34 nm spacing break the deck's 45 nm rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

  # Partitions: their M6 supply pins joined to the M7 straps above them
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_names
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
}

pdngen
check_supplies
save_stage $build/2_2_pdn.odb
