# Clock tree balance on a global route: slew repair, pad removal and padding
#
# The placement estimate reads some multi-load clock nets and wide leaves up
# to 20 ps faster than the global route does, so a branch that it padded can
# end up the latest. On a global route of the built tree, a pad comes out
# again where a sink below it is within half a step of the latest, and the
# early branches, below it and elsewhere, are padded again to the new
# latest. The route is kept up to date incrementally, and every tree cell
# stays FIRM.
#
# The step runs twice (Makefile): on the tree (BALANCE_INPUT=7_1_1_tree),
# and after the hold repair (BALANCE_INPUT=7_5_func), whose 4,000 hold
# cells send a few run-queue leaves round congestion. There, the drivers of
# clock pins over BALANCE_SLEW_LIMIT_PS are first made larger or split
# (fix_clock_slews in flow/routed_padding.tcl).
#
# BALANCE_INPUT, BALANCE_OUTPUT  databases in BUILD_DIR, without .odb
# BALANCE_ROUNDS                 pad removal and padding rounds
# BALANCE_PAD_PREFIX             pads are clkpad_<prefix><n>
# BALANCE_SLEW_LIMIT_PS          slew limit at SS on the global route, 0 for none
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(BALANCE_INPUT).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/design_setup.tcl
source $::env(FLOW_DIR)/cts_padding.tcl
source $::env(FLOW_DIR)/routed_padding.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set block [ord::get_db_block]
set trunk_end [[[$block findInst u_clock_mux_group0.u_cell] findITerm A1] getNet]
set group0_out [[[$block findInst u_clock_mux_group0.u_cell] findITerm Y] getNet]
set ring_mux [$block findInst u_clock_mux_ring.u_cell]
set ring_out [[$ring_mux findITerm Y] getNet]
set pad_tolerance $::env(CTS_PAD_TOLERANCE_PS)
set pad_index 0
set pad_prefix $::env(BALANCE_PAD_PREFIX)

pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Drivers of clock pins over the slew limit: larger or split
if {$::env(BALANCE_SLEW_LIMIT_PS) > 0} {
  source $::env(FLOW_DIR)/eco_clock_leaves.tcl
  global_route -start_incremental
  set changed [fix_clock_slews $::env(BALANCE_SLEW_LIMIT_PS)]
  detailed_placement
  firm_clock_cells
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "clock slew repair: $changed drivers changed"
}

for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  routed_balance_round $round
}
puts [format "routed padding: latest sink %.1f ps" [subtree_latest $trunk_end]]

global_connect
write_db $::env(BUILD_DIR)/$::env(BALANCE_OUTPUT).odb
