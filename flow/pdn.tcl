# Power grid from the M1 and M2 rails to an M8 and M9 mesh under the bumps
set single_corner 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Bumps stand on two 50 um lattices, VSS offset from VDD by 25 um in x and
# y, with a VDD bump at the die centre. Every M9 strap runs under a column
# of bumps of its own net.
set bump_pitch 50.0
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set m9_width 1.6
set m9_offset [expr {fmod($centre_x - $core_x0 - $m9_width / 2, $bump_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the deck wants 45, and the
# V8 arrays break the GDS wire rules; both need a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core M5 straps pass over the macros and drop onto their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump points for the IR analysis, on the straps inside the core
set bumps [open $::env(BUILD_DIR)/bumps.csv w]
puts $bumps "net,x_um,y_um"
foreach net {VDD VSS} shift {0.0 25.0} {
  set first_x [expr {$centre_x + $shift - $bump_pitch * ceil(($centre_x + $shift - $core_x0) / $bump_pitch)}]
  set first_y [expr {$centre_y + $shift - $bump_pitch * ceil(($centre_y + $shift - $core_y0) / $bump_pitch)}]
  for {set x $first_x} {$x <= $core_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y <= $core_y1} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $core_x0 && $y >= $core_y0} {
        puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
      }
    }
  }
}
close $bumps

# Every cell and macro must hang on both supplies, and both grids must
# reach their pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "supply pin unconnected: [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
