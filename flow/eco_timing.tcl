# Timing ECO on the routed database, on extracted parasitics in every mode:
# the repair, which writes 8_2_eco_placed.odb. flow/eco_route.tcl routes it.
# Steps and shared procedures: flow/eco_common.tcl.
set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] eco_common.tcl]
# Clock pin slew that sends a leaf driver to a larger size, at TT, in ps.
# Sign-off bars 60 ps at TT; the issue's target for the leaves is about 50.
set clock_slew_target [expr {[info exists ::env(CLOCK_SLEW_TARGET_PS)] ? $::env(CLOCK_SLEW_TARGET_PS) : 52.0}]
# Clock insertion at SS that sends a leaf driver to a larger size, in ps,
# against the project's 350 ps
set clock_latency_target [expr {[info exists ::env(CLOCK_LATENCY_TARGET_PS)] ? $::env(CLOCK_LATENCY_TARGET_PS) : 340.0}]

# Stage
if {$step eq "stage"} {
  file delete -force $summary_file $drc_report $placed $::env(BUILD_DIR)/8_2_eco.odb \
    $::env(BUILD_DIR)/8_2_eco_violations.odb
  append_summary [list "Timing ECO of $input on extracted parasitics, hold margin $::env(HOLD_MARGIN_PS) ps" "" \
    [format "%-24s %-8s %-3s %9s %11s %6s %9s %11s %6s" stage mode "" "setup WNS" "setup TNS" fail \
      "hold WNS" "hold TNS" fail]]

  run_step extract $input $::env(BUILD_DIR)/8_2_eco_input.spef
  run_step clock TT
  run_step clock SS
  run_step summary
  run_step repair
  exit
}

# Leaf drivers of slow and late clock pins
# Sign-off reads the clock pin slew at TT, and the project's clock report
# the insertion at SS without derates; the repair scenes give neither. So
# this step loads one corner's views on the extracted input (ECO_ARGS: TT
# or SS) and lists the driver of every register clock pin whose slew at TT
# or whose insertion at SS passes its target. In run 10 the latest sinks at
# SS sat on the leaves with the slowest pin slew, so one change serves both.
# A gate copy has its leaf split in two (flow/eco_clock_leaves.tcl); a
# buffer goes to BUFx12f or, from BUFx12f up, one size larger, of the same
# Vt. The repair step makes the changes, so that legalization and routing
# treat them like its own new and resized cells.
if {$step eq "clock"} {
  set corner $::env(ECO_ARGS)
  foreach file $::env(SLOW_LIBS) {
    read_liberty [string map [list _SS_nldm _${corner}_nldm] $file]
  }
  set_thread_count $::env(THREADS)
  read_db $input
  read_spef $::env(BUILD_DIR)/8_2_eco_input.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  # The insertion is the tree's own latency, as in scripts/clock_report.tcl.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  if {$corner eq "TT"} {
    set property slew
    set target $clock_slew_target
  } elseif {$corner eq "SS"} {
    set property arrival
    set target $clock_latency_target
  } else {
    error "clock step for TT or SS, not $corner"
  }
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set worst {}
  set over 0
  set largest 0.0
  # The insertion is the late rising arrival of clk, counted from its
  # rising edge, as the clock report takes it.
  set clk_edge [sta::time_sta_ui [[lindex [get_clocks clk] 0] time rise]]
  foreach pin [all_registers -clock_pins] {
    # get_property gives slew and arrival in the libraries' unit, the ps
    set value 0.0
    if {$property eq "slew"} {
      foreach edge {rise fall} {
        set edge_value [get_property $pin slew_max_$edge]
        if {[string is double -strict $edge_value] && $edge_value > $value} {
          set value $edge_value
        }
      }
    } elseif {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set value [expr {[get_property $pin arrival_max_rise] - $clk_edge}]
    }
    set largest [expr {max($largest, $value)}]
    if {$value <= $target} {
      continue
    }
    incr over
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock net [get_full_name $net] has [llength $driver] drivers"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $worst $name] || [dict get $worst $name] < $value} {
      dict set worst $name $value
    }
  }
  if {$largest <= 0.0} {
    error "no clock pin has a $property at $corner"
  }
  set lines {}
  set unsized {}
  dict for {name value} $worst {
    set master [get_property [get_cells $name] ref_name]
    set size_to {}
    if {[string match ICG* $master]} {
      # Leaf splits are off by default (LEAF_SPLITS=0). In run 12 the
      # 102 splits put a second gate on every listed gate's CLK net: the
      # leaf buffers went from 16 to 32 loads (clkbuf_leaf_6_clk_group1:
      # 38.8 to 103.5 fF at SS) and, once routed, the split leaves' flops
      # came 52 to 59 ps later (func FF hold -50.3 ps on 109 endpoints),
      # since the repair had kept those CLK nets' old extraction.
      if {$::env(LEAF_SPLITS)} {
        set size_to split
      }
    } elseif {[regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      set index [lsearch -exact $buffer_sizes $size]
      if {$index >= 0} {
        set index [expr {max($index + 1, [lsearch -exact $buffer_sizes BUFx12f])}]
        set size_to [lindex $buffer_sizes [expr {min($index, [llength $buffer_sizes] - 1)}]]_ASAP7_75t_$vt
      }
    }
    if {$size_to eq "" || $size_to eq $master} {
      lappend unsized [format "%s %s %.1f" $name $master $value]
    } else {
      lappend lines [format "%s %s %s %.1f" $name $master $size_to $value]
    }
  }
  set file [open $clock_sizes [expr {$corner eq "TT" ? "w" : "a"}]]
  foreach line $lines {
    puts $file $line
  }
  close $file
  append_summary [list [format "clock pins with %s over %.0f ps at %s: %d (largest %.1f ps); leaf drivers to split\
    or to a larger size: %d; at their largest or of another kind: %d" $property $target $corner $over $largest [llength $lines] \
    [llength $unsized]] {*}[lmap line $unsized {format "  not resized: %s" $line}]]
  exit
}

# Timing of the routed input, for the record
if {$step eq "summary"} {
  load_timing $input $::env(BUILD_DIR)/8_2_eco_input.spef
  append_summary [timing_summary "routed input"]
  exit
}

# Repair and legalization
if {$step eq "repair"} {
  source $::env(FLOW_DIR)/eco_clock_leaves.tcl

  # Clock changes that the clock step listed, as {name master target}
  # triples; a gate that both corners listed comes once.
  proc clock_changes {} {
    set block [ord::get_db_block]
    set changes {}
    set file [open $::clock_sizes]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 0} {
        continue
      }
      lassign $line name master target
      # The database keeps the brackets of generate names escaped.
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "clock driver $name is not a $master in the database"
      }
      dict set changes [$inst getName] [list $inst $target]
    }
    close $file
    return $changes
  }

  # A split gate's GCLK net loses half of its flops, so its extracted
  # parasitics no longer match its pins. It is left out of the SPEF that the
  # repair reads and gets a placement estimate once it changes. The CLK, ENA
  # and SE nets gain the new gate's pin alone and keep their extraction: in
  # a trial on run 11, estimates on those nets took the count of pins over
  # the slew limit from 225 to 138 before any repair, hiding real misses.
  proc drop_split_nets {} {
    set nets {}
    dict for {name change} [clock_changes] {
      lassign $change inst target
      if {$target eq "split"} {
        foreach pin {GCLK} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL" && [$net getName] ni $nets} {
            lappend nets [$net getName]
          }
        }
      }
    }
    set list_file $::env(BUILD_DIR)/8_2_eco_split_nets.txt
    set file [open $list_file w]
    puts $file [join $nets \n]
    close $file
    set spef $::env(BUILD_DIR)/8_2_eco_repair.spef
    if {[llength $nets]} {
      exec python3 $::env(FLOW_DIR)/spef_drop_nets.py $::env(BUILD_DIR)/8_2_eco_input.spef $list_file $spef >@ stdout
    } else {
      file copy -force $::env(BUILD_DIR)/8_2_eco_input.spef $spef
    }
    return $spef
  }

  load_timing $input $::env(BUILD_DIR)/8_2_eco_input.spef drop_split_nets
  source $::env(FLOW_DIR)/design_setup.tcl
  prepare_global_route
  set block [ord::get_db_block]

  # A net keeps its wires only if its pins, their cells and their places
  # are all as they were.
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

  # Cells as they came: master and place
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

  # Nets that repair creates or changes get placement estimates, and every
  # other net keeps its extracted parasitics. Without a source the new nets
  # carry no wire at all (EST-0027), and hold buffers then came out of
  # routing on long wires with up to 366 ps of delay.
  est::set_parasitics_src placement
  global_route -start_incremental

  # Clock changes: leaves split, buffers sized
  set splits 0
  set clock_resized 0
  dict for {name change} [clock_changes] {
    lassign $change inst target
    if {$target eq "split"} {
      if {[eco_split_leaf $inst] ne ""} {
        incr splits
      }
    } else {
      # The timer follows a master swap in the database.
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr clock_resized
    }
  }
  append_summary [timing_summary "after $splits splits, $clock_resized sizes"]

  # The test enables are held constant by case analysis in every mode, and
  # repair_design leaves a constant net alone: in run 11 the test_mode net
  # and the buffered scan_en nets kept up to 543 ps of slew at SS. Both
  # ports are freed for the electrical repair and held again after it,
  # as each mode's SDC holds them.
  proc each_mode {body} {
    foreach mode [dict keys $::timing_modes] {
      sta::set_cmd_scene [sta::find_scene ${mode}_slow]
      uplevel 1 [list set mode $mode]
      uplevel 1 $body
    }
    sta::set_cmd_scene [sta::find_scene func_slow]
  }
  set test_ports [get_ports {test_mode scan_en}]
  each_mode {
    # In shift, the scan_en port is free already and the scan flops' SE pins
    # are held (flow/eco_timing_modes.tcl).
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports test_mode]
      unset_case_analysis $::shift_se_pins
    } else {
      unset_case_analysis $test_ports
    }
  }
  repair_design
  # repair_design buffers by its own wire estimate, which passes the long
  # test-enable nets that extraction finds slow: on run 11, 61 SE pins of
  # gate copies kept up to 427 ps after it. Every net that still has loads
  # over the slew limit gets one more buffer, at the median of those loads,
  # which takes them over.
  utl::redirectStringBegin
  report_check_types -max_slew -violators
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
  set slew_buffer [expr {[info exists ::env(ECO_SLEW_BUFFER)] ? $::env(ECO_SLEW_BUFFER) : "BUFx12f_ASAP7_75t_R"}]
  set slew_buffers 0
  set dbu [$block getDbUnitsPerMicron]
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
    insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pin_names] -location $location \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  }
  puts "slew buffers inserted: $slew_buffers"
  each_mode {
    set file [open [dict get $::timing_modes $mode]]
    set held 0
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(test_mode|scan_en)\]\s*$} $line -> value port]} {
        if {$mode ne "shift" || $port ne "scan_en"} {
          set_case_analysis $value [get_ports $port]
        }
        incr held
      }
    }
    close $file
    if {$held != 2} {
      error "[dict get $::timing_modes $mode] holds $held of test_mode and scan_en, not both"
    }
    if {$mode eq "shift"} {
      set_case_analysis 1 $::shift_se_pins
    }
  }
  append_summary [timing_summary "after repair_design, $slew_buffers slew buffers"]
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/8_2_eco_electrical.txt
  # Setup is repaired by sizing, Vt swaps and pin swaps only. On this
  # routed database the buffer moves ask the global router for a net's
  # route and stop the stage (GRT-0703), and buffer removal crashed in
  # stitchTrees.
  set setup_moves {-skip_buffering -skip_buffer_removal -skip_gate_cloning}
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 50 -max_passes 200 -max_utilization 75 \
    {*}$setup_moves
  append_summary [timing_summary "after setup repair"]

  # Hold in every mode at both corners
  # The HB delay cells are barred with the other weak xp cells, but for
  # hold one of them does the work of several buffers. With extracted
  # parasitics the resizer counts only some of the cells that it adds and
  # can stop after its first pass, so it is called again while the total
  # hold slack of the scenes stays under the margin and still improves.
  proc hold_total {} {
    set total 0.0
    foreach scene [get_scenes *] {
      set total [expr {$total + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]}]
    }
    return $total
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set total [hold_total]
  for {set round 1} {$round <= 5} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_MARGIN_PS)} {
      break
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40 -max_utilization 80
    set previous $total
    set total [hold_total]
    puts [format "hold repair round %d: total hold slack below zero %.1f ps" $round $total]
    if {$total <= $previous} {
      break
    }
  }
  # The resizer leaves a few endpoints in every round (RSZ-0064); in run 11
  # one capture path from scan_in[0] kept -7.8 ps at SS, with 130 ps of
  # setup slack. Each endpoint that still misses hold and has 100 ps of
  # setup slack or more in every scene gets a delay cell at its own pin.
  set mend_cell [expr {[info exists ::env(HOLD_MEND_CELL)] ? $::env(HOLD_MEND_CELL) : "HB1xp67_ASAP7_75t_R"}]
  set mend_setup [expr {[info exists ::env(HOLD_MEND_SETUP_PS)] ? $::env(HOLD_MEND_SETUP_PS) : 100.0}]
  set mended 0
  set mended_pins {}
  foreach scene [get_scenes *] {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max 0.0 -group_path_count 100 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set pin_name [get_full_name $pin]
      if {[get_property $pin is_port] || $pin_name in $mended_pins || [get_property $pin slack_max] < $mend_setup} {
        continue
      }
      lappend mended_pins $pin_name
      incr mended
      puts "hold mend at $pin_name"
      insert_buffer -buffer_cell $mend_cell -load_pins $pin -buffer_name eco_hold_mend_$mended \
        -net_name eco_hold_mend_net_$mended
    }
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  append_summary [timing_summary "after hold repair, $mended endpoints mended"]

  # Hold repair keeps the setup slack of every scene, so this runs only if
  # setup was left failing before it.
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(SETUP_MARGIN_PS)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 50 -max_passes 200 -max_utilization 75 \
      {*}$setup_moves
    append_summary [timing_summary "after second setup repair"]
  }

  # Legalize new and resized cells only
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    lassign [dict get $masters $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      # a split gate, placed at the median of its half
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
  append_summary [timing_summary "after legalization"]

  # Wires of changed nets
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
  append_summary [list "cells: [dict size $masters] in, $added added, $resized resized;\
    wires destroyed on $destroyed changed nets"]
  write_db $placed
  exit
}

error "unknown ECO_STEP $step"
