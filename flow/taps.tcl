# Taps, endcaps and rows cut around the macros, then floorplan checks
set single_corner 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_4_pins.odb

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)

# Macro legality: on the manufacturing grid, inside the core, no overlap,
# and the orientation that faces the pins to the band or the east.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech getManufacturingGrid]}]
set core [$block getCoreArea]
set allowed [dict create fakeram7_64x256 {R0 MY MX R180} fakeram7_128x64 {MY R180}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro off the manufacturing grid: $name"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro outside the core: $name"
    incr faults
  }
  if {[$inst getOrient] ni [dict get $allowed [[$inst getMaster] getName]]} {
    puts "macro in orientation [$inst getOrient]: $name"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro not fixed: $name"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros overlap: $name [$other getName]"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults macro placement faults"
}
puts "macros: [llength $macros] placed legally"

# Constraints must resolve on the floorplanned netlist.
source $::env(FLOW_DIR)/constraints.tcl

write_db $::env(BUILD_DIR)/2_floorplan.odb
