# Timing ECO, third stage: clock buffers for the slow leaf pins of the
# routed result of the second stage (8_2_eco.odb), to 8_3_eco_clock.odb
# with its extraction 8_3_eco_clock.spef.
#
# Cause. On the routed layout of run 12, nine register clock pins had 62.3
# to 70.0 ps of slew at TT against sign-off's 60 ps, on five leaf nets. Each
# net reaches flops that placement pulled 25 to 61 um from the leaf driver
# (u_merge_array.credit_run[0] sits at the south edge, 61 um from the rest
# of its leaf), and no copy of the same gate lies within 25 um of them. The
# wire sets the slew: the leaf buffer of credit_run[0] gave 17.3 ps at its
# output and 62.3 ps at that pin. On the gate copies the far branches also
# load the gate (ICGx5, the largest with its pins on M1, 33 to 41 ps at its
# output), so that some near flops pass 60 ps too.
#
# Fix. Loads more than FAR_UM (the latency budget's leaf extent) from the
# driver are far; far loads within CLUSTER_UM of each other form a cluster.
#   - Where every pin over the target is far, each cluster that holds one
#     gets a buffer at its median, which drives that cluster alone.
#   - Where a near pin is over the target, one buffer beside the driver
#     takes every far load, so that the driver keeps its near flops alone.
# A buffered flop's clock comes one buffer later; hold is then repaired in
# every mode at SS and FF with the margin of the timing ECO. New cells are
# legalized with every other cell locked, and every signal net is routed
# again from its global route. A wider wire rule was tried first: the
# platform allows only one, three and five times the minimum width on M4 to
# M7 (WIDTHTABLE), and twice the width left 105 markers on M5 that the
# router could not clear.
#
# Steps, each in an openroad process of its own:
#   slews:   clock pin slews at TT, by net; the first call writes the list
#            of loads that the buffer step reads;
#   buffer:  clock buffers, slew buffers, hold repair, legalization,
#            incremental global route;
#   route:   detailed routing of every signal net from its global route;
#   extract: the routed result to 8_3_eco_clock.spef;
#   slews:   again on the new extraction;
#   check:   the timing of every scene.
# Shared procedures: flow/eco_common.tcl.
set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] eco_common.tcl]
set summary_file $::env(REPORTS_DIR)/8_3_eco_clock.txt
set clock_input $::env(BUILD_DIR)/8_2_eco.odb
set clock_input_spef $::env(BUILD_DIR)/8_2_eco.spef
set clock_placed $::env(BUILD_DIR)/8_3_eco_clock_placed.odb
set clock_routed $::env(BUILD_DIR)/8_3_eco_clock_routed.odb
set clock_output $::env(BUILD_DIR)/8_3_eco_clock.odb
set clock_spef $::env(BUILD_DIR)/8_3_eco_clock.spef
set load_list $::env(REPORTS_DIR)/8_3_eco_clock_loads.txt
set drc_report $::env(REPORTS_DIR)/8_3_eco_clock_drc.rpt
set slew_target [expr {[info exists ::env(CLOCK_BUFFER_SLEW_PS)] ? $::env(CLOCK_BUFFER_SLEW_PS) : 56.0}]
set far_um [expr {[info exists ::env(CLOCK_FAR_UM)] ? $::env(CLOCK_FAR_UM) : 24.0}]
set cluster_um 15.0

# Steps log as 8_3_eco_clock_<step>.log.
proc run_step {name args} {
  set ::env(ECO_STEP) $name
  set ::env(ECO_ARGS) $args
  set suffix [expr {$name eq "slews" ? "_[lindex $args 2]" : ""}]
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $::env(LOGS_DIR)/8_3_eco_clock_$name$suffix.log \
    $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_STEP) ::env(ECO_ARGS)
}

if {$step eq "stage"} {
  set started [clock seconds]
  file delete -force $summary_file $load_list $drc_report $clock_placed $clock_routed $clock_output $clock_spef
  append_summary [list "Clock buffer ECO of $clock_input, clock pin slew target at TT $slew_target ps, far loads over $far_um um"]
  run_step slews $clock_input $clock_input_spef input
  append_summary [list "" [format "%-24s %-8s %-3s %9s %11s %6s %9s %11s %6s" stage mode "" "setup WNS" "setup TNS" fail \
    "hold WNS" "hold TNS" fail]]
  run_step buffer
  run_step route
  run_step extract $clock_routed $clock_spef
  run_step slews $clock_routed $clock_spef routed
  run_step check

  set violations 0
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  append_summary [list "routing violations left: $violations" \
    [format "run time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]]
  if {$violations} {
    error "$violations routing violations left after the clock buffer ECO ([file tail $drc_report])"
  }
  file rename -force $clock_routed $clock_output
  exit
}

# Register clock pins over the target at TT, by net
# Sign-off reads the clock pin slew at TT; the func clocks reach every
# register clock pin over the same leaf nets as the shift and capture
# clocks. ECO_ARGS: database, SPEF, label.
if {$step eq "slews"} {
  lassign $::env(ECO_ARGS) database spef label
  foreach file $::env(SLOW_LIBS) {
    read_liberty [string map {_SS_nldm _TT_nldm} $file]
  }
  set_thread_count $::env(THREADS)
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set nets {}
  set over_target 0
  set over_limit 0
  set largest 0.0
  set pins 0
  foreach pin [all_registers -clock_pins] {
    set value 0.0
    foreach edge {rise fall} {
      set edge_value [get_property $pin slew_max_$edge]
      if {[string is double -strict $edge_value] && $edge_value > $value} {
        set value $edge_value
      }
    }
    incr pins
    set largest [expr {max($largest, $value)}]
    if {$value > 60.0} {
      incr over_limit
    }
    if {$value > $slew_target} {
      incr over_target
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $value]
    }
  }
  if {!$pins || $largest <= 0.0} {
    error "no register clock pin has a slew at TT"
  }
  set lines [list [format "%s: %d register clock pins, largest slew at TT %.1f ps; over 60 ps: %d; over %.1f ps: %d on %d nets" \
    $label $pins $largest $over_limit $slew_target $over_target [dict size $nets]]]
  dict for {net pin_slews} $nets {
    lappend lines "  $net"
    foreach pin_slew $pin_slews {
      lappend lines [format "    %s %.1f" {*}$pin_slew]
    }
  }
  append_summary $lines
  if {$label eq "input"} {
    set file [open $::load_list w]
    dict for {net pin_slews} $nets {
      foreach pin_slew $pin_slews {
        puts $file [list $net {*}$pin_slew]
      }
    }
    close $file
  }
  exit
}

if {$step eq "buffer"} {
  load_timing $clock_input $clock_input_spef
  source $::env(FLOW_DIR)/design_setup.tcl
  source $::env(FLOW_DIR)/eco_clock_leaves.tcl
  prepare_global_route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  append_summary [timing_summary "routed input"]

  # A net keeps its wires only if its pins, their cells and their places
  # are all as they were (as in flow/eco_timing.tcl).
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  est::set_parasitics_src placement
  global_route -start_incremental

  # Pins over the target, by net
  set over {}
  set file [open $load_list]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      lassign $line net pin slew
      dict lappend over $net $pin
    }
  }
  close $file
  if {![dict size $over]} {
    append_summary [list "no clock pin over $slew_target ps at TT: no buffer"]
  }

  proc um_distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
  }
  proc median_location {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    list [expr {[lindex $xs $middle] / double($::dbu)}] [expr {[lindex $ys $middle] / double($::dbu)}]
  }
  set buffers 0
  set buffered_pins {}
  set lines {}
  proc add_buffer {cell pin_names location why} {
    global buffers buffered_pins lines block
    incr buffers
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_names] -location $location \
      -buffer_name eco_clock_buffer_$buffers -net_name eco_clock_net_$buffers
    # insert_buffer appends a number to the cell and net names that it is
    # given, so the new net is found from a load.
    set load [lindex $pin_names 0]
    set load_inst [$block findInst [file dirname $load]]
    if {$load_inst eq "NULL"} {
      set load_inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $load]]]
    }
    set net [[$load_inst findITerm [file tail $load]] getNet]
    set inst [[$net getFirstOutput] getInst]
    if {![string match eco_clock_buffer_$buffers* [$inst getName]]} {
      error "the load $load is not behind the new buffer but [$inst getName]"
    }
    $net setSigType CLOCK
    set name [$inst getName]
    lappend buffered_pins {*}$pin_names
    lappend lines [format "  %s %s at (%.1f, %.1f): %s; %d loads" $name $cell {*}$location $why [llength $pin_names]]
  }
  dict for {net_name over_pins} $over {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock net $net_name has [llength $driver] drivers"
    }
    set driver_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
    if {$driver_inst eq "NULL"} {
      set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    set driver_at [eco_inst_centre $driver_inst]
    # far loads, each with its place
    set far {}
    set near_over 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      set inst_name [get_full_name [get_cells -of_objects $load]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      set at [eco_inst_centre $inst]
      if {[um_distance $at $driver_at] > $far_um} {
        lappend far [list $load_name $at]
      } elseif {$load_name in $over_pins} {
        incr near_over
      }
    }
    if {![llength $far]} {
      lappend lines "  $net_name: no load beyond $far_um um; left as it is"
      continue
    }
    if {$near_over} {
      add_buffer BUFx12f_ASAP7_75t_SL [lmap item $far {lindex $item 0}] \
        [list [expr {[lindex $driver_at 0] / double($dbu)}] [expr {[lindex $driver_at 1] / double($dbu)}]] \
        "$net_name, beside its driver, for $near_over near pins over the target"
      continue
    }
    # clusters of far loads, greedy from the farthest
    set far [lsort -real -decreasing -command [list apply {{driver_at a b} {
      expr {[um_distance [lindex $a 1] $driver_at] < [um_distance [lindex $b 1] $driver_at] ? -1 : 1}}} $driver_at] $far]
    set clusters {}
    foreach item $far {
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        set seed [lindex [lindex $clusters $index] 0]
        if {[um_distance [lindex $item 1] [lindex $seed 1]] <= $cluster_um} {
          lset clusters $index [concat [lindex $clusters $index] [list $item]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $item]
      }
    }
    foreach cluster $clusters {
      set names [lmap item $cluster {lindex $item 0}]
      set holds_over 0
      foreach name $names {
        if {$name in $over_pins} {
          set holds_over 1
        }
      }
      if {!$holds_over} {
        continue
      }
      add_buffer [expr {[llength $names] > 2 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}] $names \
        [median_location [lmap item $cluster {lindex $item 1}]] "$net_name, at its far cluster"
    }
  }
  append_summary [list "clock buffers: $buffers for [llength $buffered_pins] register clock pins" {*}$lines]
  append_summary [timing_summary "after $buffers clock buffers"]

  # Pins over the slew limit on the timing ECO's extraction, in any scene
  # Run 20's timing ECO left 19 input pins over the 320 ps limit at SS once
  # routed and extracted, against none on its own estimate: 12 SE pins of
  # gate copies in u_merge_array runs 4 and 11, on one test-enable net whose
  # repair buffer (a BUFx16f at x 141 um) reaches loads out to x 37.6 um
  # (390.5 ps at worst), and 7 pins on the net of a BUFx10 (334.3 ps). The
  # Vt stage's swaps gain about a sixth at most. As in the timing ECO
  # (flow/eco_timing.tcl), each such net gets one buffer at the median of
  # its loads over the limit, which takes them over.
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes [get_scenes *]
  set slew_report [utl::redirectStringEnd]
  set slew_loads {}
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $slew_loads $net] || $pin_name ni [dict get $slew_loads $net]} {
      dict lappend slew_loads $net $pin_name
    }
  }
  set slew_buffers 0
  set slew_lines {}
  dict for {net pin_names} $slew_loads {
    set xs {}
    set ys {}
    foreach pin_name $pin_names {
      set inst_name [file dirname $pin_name]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      lassign [eco_inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set location [list [expr {[lindex $xs [expr {[llength $xs] / 2}]] / double($dbu)}] \
      [expr {[lindex $ys [expr {[llength $ys] / 2}]] / double($dbu)}]]
    incr slew_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin_names] -location $location \
      -buffer_name eco_clock_slew_$slew_buffers -net_name eco_clock_slew_net_$slew_buffers
    lappend slew_lines [format "  %s: %d loads over the limit, buffer at (%.1f, %.1f)" $net [llength $pin_names] {*}$location]
  }
  append_summary [list "slew buffers: $slew_buffers" {*}$slew_lines]
  if {$slew_buffers} {
    append_summary [timing_summary "after $slew_buffers slew buffers"]
  }

  # Hold in every mode at both corners, with the timing ECO's margin and
  # its delay cells (flow/eco_timing.tcl)
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_MARGIN_PS)} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5 -max_utilization 80
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    append_summary [timing_summary "after hold repair"]
  }

  # Legalize new cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set moved 0
  foreach inst $locked {
    if {[lindex [dict get $masters [$inst getName]] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved locked cells moved in legalization"
  }
  append_summary [timing_summary "after legalization"]

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental -verbose
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  append_summary [list "cells: [dict size $masters] in, $added added; wires destroyed on $destroyed changed nets"]
  write_db $clock_placed
  exit
}

# Detailed routing, as in flow/eco_route.tcl: every signal net is routed
# again from its global route, a net whose pin loses its access (DRT-1231)
# loses its wires too, and the nets at the markers that the router leaves
# are routed again.
#
# In run 20 this step routed again only the nets that the buffer step
# changed (25 hold cells). It stood at 45 violations (26 shorts, 12
# end-of-line keep-outs) for 126 iterations, over the run queues, where the
# router kept the old wires round the new cells, as the timing ECO's
# routing did in runs 11 and 12 before it routed every net again. The
# buffer step's incremental global route leaves a guide on every net that
# has wires.
if {$step eq "route"} {
  set single_corner 1
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $clock_placed
  prepare_global_route
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {![llength [$net getGuides]]} {
        error "net [$net getName] has wires but no global route"
      }
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "wires destroyed on $unrouted nets"
  proc route_detail {} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $::drc_report \
        -or_seed 1 -drc_report_iter_step 5 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {![llength $pins] || $attempt == 4} {
        error "detailed routing failed: $message"
      }
      foreach {match pin} $pins {
        set net NULL
        if {[regexp {^PIN/(.+)$} $pin -> port]} {
          set net [[$block findBTerm $port] getNet]
        } elseif {[regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
          }
          if {$inst ne "NULL"} {
            set net [[$inst findITerm $term] getNet]
          }
        }
        if {$net eq "NULL"} {
          error "pin $pin of DRT-1231 is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "DRT-1231 at $pin: wires of [$net getName] destroyed"
      }
    }
  }
  proc marked_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set report [open $::drc_report]
    while {[gets $report line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    close $report
    return $nets
  }
  route_detail
  for {set round 1} {$round <= 2} {incr round} {
    set nets [marked_nets]
    if {![llength $nets]} {
      break
    }
    puts "rerouting [llength $nets] nets at routing markers, round $round"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_detail
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 20
    route_detail
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/8_3_eco_clock_antennas.txt
  global_connect
  write_db $clock_routed
  exit
}

# Timing of the routed result in every scene
if {$step eq "check"} {
  load_timing $clock_routed $clock_spef
  append_summary [timing_summary "routed and extracted"]
  exit
}

error "unknown ECO_STEP $step"
