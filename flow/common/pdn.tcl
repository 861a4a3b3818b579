# ============================================================================
# pdn.tcl : power grid for the partitions and the top
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# A hardened partition among the instances marks the top
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ne "fakeregfile_128x64" } {
    lappend partitions [$master getName]
  }
}
set partitions [lsort -unique $partitions]

# ============================================================================
# Partition: rails, M5 and M6 straps, supply pins on M6
# ============================================================================

if { [llength $partitions] == 0 } {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  # M5 every 5.4 um unless the level asks for more
  set m5_pitch [expr { [info exists ::env(CORE_M5_PITCH)] ? $::env(CORE_M5_PITCH) : 5.4 }]
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Each register file draws about 6 mA through M4 pins only 8.36 um long, so
  # it gets M5 straps of its own every 1.08 um in place of the core's
  define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.300
  add_pdn_connect -grid register_files -layers {M4 M5}
  add_pdn_connect -grid register_files -layers {M5 M6}
}

# ============================================================================
# Top: rails, M5 and M6 around the partitions, M7 over all, M8 and M9 mesh
# ============================================================================

# M5 and M7 both run north-south, so the rails reach M7 through an M5 and M6
# mesh in the strips and channels.
if { [llength $partitions] > 0 } {
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

  # A partition's current leaves its M6 pins only where M7 crosses them, and
  # M8 is the one east-west layer that carries it across to the bump columns.
  # M7 therefore repeats every 4 um, and M8 takes the kit's widest strap (2 um)
  # every 8 um.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 4.000 -offset 1.000
  add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 2.000 -pitch 8.000 -offset 2.000

  # Bump columns every 32 um per rail, VSS 16 um from VDD. Each 16 um pad
  # lands on two straps of its rail, 4 um either side of its centre line.
  add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 14.000 -pitch 32.000 -offset 4.000
  add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 14.000 -pitch 32.000 -offset 12.000

  # Vias
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions bring their supply out on M6 straps; M7 lands on them
  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}
