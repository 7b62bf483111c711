# Core sized from the scan netlist, rows and tracks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set single_corner 1
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kit cells that the RTL instantiates stay plain flops, so they are not
# counted at their scan twin's size.
set kept {}
set kept_file [open $::env(BUILD_DIR)/1_synth.kept]
foreach line [split [read $kept_file] "\n"] {
  if {$line ne ""} {
    dict set kept [string map {\\ {}} [lindex [split $line /] end]] 1
  }
}
close $kept_file

# standard cell and macro area, with each plain flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $kept $name] && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# 3:2 core at the starting utilization, on whole rows and an even row count
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set row_pair 0.54
set site_step 0.216
set core_height [expr {$row_pair * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_pair)}]
set core_width [expr {$site_step * round($core_height * $::env(CORE_ASPECT) / $site_step)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "standard cells after scan swap  %10.1f um2" $cell_area]
puts $report [format "macros                          %10.1f um2" $macro_area]
puts $report [format "core                            %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                             %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization                     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
