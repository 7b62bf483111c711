# Hold endpoints that a hold repair step will work on, by the kind of path
#
# Loads one mode on the database that a hold repair step reads, as that step
# does (flow/cts_repair.tcl for func, flow/cts_hold.tcl for shift and
# capture), and lists every endpoint whose worst hold path at the fast corner
# has less slack than the repair's margin. Each endpoint is put in one class:
#   SRAM input       the endpoint is a pin of an SRAM macro
#   output port      the endpoint is an output port
#   port             the path starts at an input port (named by its bus)
#   same group       launch and capture flop are in the same scan group
#   across groups    they are in different scan groups (pair named)
#   other            any other start, such as a synchronizer or clock gate
# The scan group of each flop comes from the chain file that
# flow/scan_stitch.py writes. A diagnostic, not a check: it prints counts and
# fails only when it cannot read its inputs.
#
# Environment: HOLD_MODE (func, shift or capture), HOLD_INPUT (database
# stage name in BUILD_DIR), CHAIN_FILE, SLACK_MAX (ps), CAUSES_OUT (text file).

set mode $::env(HOLD_MODE)
set mode_scenes 1
set flow_modes $mode
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(HOLD_INPUT).odb
source $::env(FLOW_DIR)/design_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

# Scan group of each flop
set chain_file [open $::env(CHAIN_FILE)]
set chain_group ""
while {[gets $chain_file line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] in {"" end}} {
    continue
  }
  if {[regexp {^chain \d+ group (\d+) } $line -> chain_group]} {
    continue
  }
  if {$chain_group ne "" && [regexp {^\s+\d+\s+[01]\s+(\S+)$} $line -> flop]} {
    set group($flop) $chain_group
    continue
  }
  error "unparsed line in $::env(CHAIN_FILE): $line"
}
close $chain_file
if {[array size group] == 0} {
  error "no flop with a scan group in $::env(CHAIN_FILE)"
}

proc instance_of {pin_name} {
  if {[regexp {^(.*)/[^/]+$} $pin_name -> instance]} {
    return $instance
  }
  return ""
}

set slack_max $::env(SLACK_MAX)
set paths [find_timing_paths -path_delay min -scenes ${mode}_fast -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_max]

set out [open $::env(CAUSES_OUT) w]
puts $out "# hold endpoints under $slack_max ps at ${mode}_fast on $::env(HOLD_INPUT).odb, written by scripts/hold_causes.tcl"
puts $out "# slack (ps), class, startpoint, endpoint"
array set count {}
array set bins {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start_instance [instance_of $start]
  set end_instance [instance_of $end]
  set end_cell ""
  if {$end_instance ne ""} {
    set end_cell [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]
  }
  if {$end_instance eq ""} {
    set class "output port"
  } elseif {[string match fakeram7_* $end_cell]} {
    set class "SRAM input"
  } elseif {$start_instance eq ""} {
    regsub {\[\d+\]$} $start "" bus
    set class "port $bus"
  } elseif {[info exists group($start_instance)] && [info exists group($end_instance)]} {
    if {$group($start_instance) == $group($end_instance)} {
      set class "same group"
    } else {
      set class "across groups $group($start_instance) to $group($end_instance)"
    }
  } else {
    set class "other"
  }
  incr count($class)
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  incr bins($bin)
  puts $out [format "%7.1f  %-26s %s %s" $slack $class $start $end]
}
close $out

puts "hold endpoints under $slack_max ps at ${mode}_fast: [llength $paths]"
foreach class [lsort [array names count]] {
  puts [format "  %-28s %6d" $class $count($class)]
}
puts "by slack (ps, bin from):"
foreach bin [lsort -integer [array names bins]] {
  puts [format "  %5d  %6d" $bin $bins($bin)]
}
