# Clock tree, post-tree timing repair and detailed placement
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_scan.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Group muxes at the core centre
# The four muxes stand in a 2 x 2 block so that their outputs leave the
# trunk end within a few microns of each other.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux_group*.u_cell [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 4} {
  error "expected four group clock muxes, found [llength $muxes]"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] offset {{-2 -1} {-2 1} {2 -1} {2 1}} {
  set x [expr {$centre_x + [lindex $offset 0] * $dbu}]
  set y [expr {$centre_y + [lindex $offset 1] * $dbu}]
  set location [$inst getLocation]
  if {abs([lindex $location 0] - $x) > 10 * $dbu || abs([lindex $location 1] - $y) > 10 * $dbu} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Trunk root at the clk pin
set clk_port [$block findBTerm clk]
set pin_box [$clk_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 1.0}]
set port_loads [[$clk_port getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $root_x $root_y] \
    -buffer_name clock_trunk_root -net_name clock_trunk
}
detailed_placement

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, whose arrival is not
# balanced against the flops. We take each macro clock pin off its group net
# here and hang it on the nearest register leaf of the same group below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match clk_group* [$net getName]]} {
      lappend macro_clock_pins [list $iterm [[[$net getFirstOutput] getInst] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Clock tree
# The trunk and upper levels are SLVT. The leaf buffers are LVT, since they
# are most of the tree and sit under the SLVT share.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -apply_ndr none \
  -repair_clock_nets

# Macro clock pins on the register tree
# A leaf is a tree buffer that drives flop clock pins and is reached from its
# group mux through buffers only, so it is not behind a clock gate. Each macro
# gets its own copy of the nearest leaf buffer, fed from that leaf's parent
# net and placed at the macro clock pin, so it sits at the same depth as the
# flops.
proc group_mux {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match u_clock_mux_group*.u_cell [$inst getName]]} {
      return [$inst getName]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  set mux [group_mux $inst]
  if {$drives_flops && $mux ne ""} {
    lappend leaves [list $inst $mux]
  }
}
puts "register leaves without a clock gate: [llength $leaves]"

set macro_index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm mux
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_mux
    if {$leaf_mux ne $mux} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under $mux for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_index]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-40s from %-32s beside %s, %.1f um away" [[$iterm getInst] getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr macro_index
}
detailed_placement

# Propagated clocks
# Port delays follow the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/design_setup.tcl
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
# The 10 ps hold margin covers the gap between placement parasitics and
# extraction, and the few ps that flat timing at the chip loses.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization 70
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_utilization 75
puts "hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"

detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/7_cts.odb

# Timing after repair
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/7_timing.txt w]
foreach scene {slow fast} {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/7_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/7_hold_paths.txt
