# Global routing, repair on routed parasitics, and antenna repair
# Shift and capture hold wait for the extracted layout (flow/eco_timing.tcl).
set mode_scenes 1
set flow_modes func
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Layer adjustments
# The macros block M1 to M4, and M2 carries the cells' pin access, so the
# lower layers keep more of their capacity in reserve.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/8_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_scenes $::env(REPORTS_DIR)/8_1_timing_before.txt
# Extraction after detailed routing read up to 80 ps more slew and 60 ps
# less setup slack than the global-route estimate, so both repairs keep a
# margin here.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -cap_margin $::env(GRT_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 50 -max_passes 200 -max_utilization 75
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40 -max_utilization 80
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_congestion_repair.rpt

# Clock balance on the global route that detailed routing follows
# This global route is made anew, and a few gate-copy leaves in the run
# queues come out round congestion differently from the route that the
# tree step and the post-hold step balanced on. So the drivers of clock
# pins over the slew limit are made larger or split, and one round of pad
# removal and padding follows, on this route. No repair runs after it: the
# resizer stops with EST-0104 once pads are made inside an incremental
# global route. The timing ECO repairs hold on the extracted layout.
if {$::env(GRT_PAD_ROUNDS) > 0} {
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/cts_padding.tcl
  source $::env(FLOW_DIR)/routed_padding.tcl
  source $::env(FLOW_DIR)/eco_clock_leaves.tcl
  set pad_tolerance $::env(CTS_PAD_TOLERANCE_PS)
  set pad_index 0
  set pad_prefix g
  estimate_parasitics -global_routing
  report_scenes $::env(REPORTS_DIR)/8_1_timing_before_balance.txt
  global_route -start_incremental
  set changed [fix_clock_slews $::env(POST_HOLD_SLEW_LIMIT_PS)]
  detailed_placement
  firm_clock_cells
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "clock slew repair: $changed drivers changed"
  for {set round 1} {$round <= $::env(GRT_PAD_ROUNDS)} {incr round} {
    routed_balance_round $round
  }
  puts [format "routed padding: latest sink %.1f ps" \
    [subtree_latest [[[[ord::get_db_block] findInst u_clock_mux_group0.u_cell] findITerm A1] getNet]]]
}

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/8_grt_antennas.txt

write_guides $::env(BUILD_DIR)/8_route.guide
write_db $::env(BUILD_DIR)/8_1_grt.odb

# Timing at global route
estimate_parasitics -global_routing
report_scenes $::env(REPORTS_DIR)/8_1_timing.txt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/8_1_setup_paths.txt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/8_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/8_1_electrical.txt
