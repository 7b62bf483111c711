# Timing-driven global placement
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/design_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every endpoint must be constrained before the placer trusts the timing.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
  error "check_setup found unconstrained or unclocked logic"
}

# scan_en reaches all 24,000 scan flops. Its tree is built once in the
# placement stage; rebuilding it at every timing-driven pass stalls the placer.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -timing_driven_nets_percentage $::env(TIMING_NETS_PCT) \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(BUILD_DIR)/4_gpl.odb
