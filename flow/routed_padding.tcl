# Routed balance procedures: pad steps on the global route, pads made in the
# database, and one round of pad removal and padding inside an incremental
# global route. Sourced after flow/cts_padding.tcl.

# Delay of each pad cell kind on this route
proc measure_pad_steps {} {
  global pad_step
  set block [ord::get_db_block]
  set pad_step [dict create]
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkpad_* [$inst getName]]} {
      set a [arrival [$inst findITerm A]]
      set y [arrival [$inst findITerm Y]]
      if {$a eq "" || $y eq ""} continue
      dict lappend delays [[$inst getMaster] getName] [expr {$y - $a}]
    }
  }
  dict for {cell values} $delays {
    set values [lsort -real $values]
    dict set pad_step $cell [format %.1f [expr {1.05 * [lindex $values [expr {[llength $values] / 2}]]}]]
  }
}

# insert_buffer stops with EST-0104 once the parasitics come from a global
# route that was changed incrementally, so the pads here are made in the
# database directly.
proc pad_node {inst count} {
  global pad_index pad_prefix
  set block [ord::get_db_block]
  set input [node_input $inst]
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster [pad_cell $inst]]
  for {set step 0} {$step < $count} {incr step} {
    set net [$input getNet]
    set pad [odb::dbInst_create $block $master clkpad_${pad_prefix}$pad_index]
    set pad_net [odb::dbNet_create $block clkpadnet_${pad_prefix}$pad_index]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input [$pad findITerm A]
    incr pad_index
  }
}

proc routed_balance_round {round} {
  global latest children pad_step padded
  set block [ord::get_db_block]
  set trunk_end [[[$block findInst u_clock_mux_group0.u_cell] findITerm A1] getNet]
  set group0_out [[[$block findInst u_clock_mux_group0.u_cell] findITerm Y] getNet]
  set ring_mux [$block findInst u_clock_mux_ring.u_cell]
  set ring_out [[$ring_mux findITerm Y] getNet]
  measure_pad_steps
  set target [subtree_latest $trunk_end]
  set late {}
  foreach pad [pad_chains $trunk_end] {
    # one pad a chain and round, the one at the top
    set above [[[$pad findITerm A] getNet] getFirstOutput]
    if {$above ne "NULL" && [string match clkpad_* [[$above getInst] getName]]} {
      continue
    }
    set step [step_of [[$pad getMaster] getName]]
    if {$latest([$pad getId]) > $target - $step / 2} {
      lappend late $pad
    }
  }
  if {[llength $late]} {
    global_route -start_incremental
    foreach pad $late {
      remove_pad $pad
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  set after_removal [subtree_latest $trunk_end]

  set padded 0
  global_route -start_incremental
  pad_subtree $trunk_end 0.0 $after_removal
  set group0_mux [$block findInst u_clock_mux_group0.u_cell]
  set group0_below [expr {[subtree_latest $group0_out] - [arrival [$group0_mux findITerm Y]]}]
  set ring_start [arrival [$ring_mux findITerm Y]]
  subtree_latest $ring_out
  pad_subtree $ring_out 0.0 [expr {$ring_start + $group0_below}]
  detailed_placement
  firm_clock_cells
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "routed padding round %d: target %.1f ps, %d pads removed, target then %.1f ps, %d cells added (steps %s)" \
    $round $target [llength $late] $after_removal $padded $pad_step]
}

# Clock pins over a slew limit on the global route: the driver of each such
# pin gets one step larger where it is a tree buffer (BUFx6f to BUFx12f,
# BUFx12f to BUFx16f), or is split in two where it is a gate copy, which is
# already the largest gate with pins on M1 alone (flow/eco_clock_leaves.tcl).
# Returns the number of drivers changed.
proc fix_clock_slews {limit} {
  set block [ord::get_db_block]
  set larger [dict create BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [pin_of $iterm]
      set slew [get_property $pin slew_max_rise]
      if {$slew eq ""} {
        continue
      }
      set worst [expr {max($worst, $slew, [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit} {
      dict set drivers [[$driver getInst] getName] $worst
    }
  }
  set changed 0
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      $inst setPlacementStatus PLACED
      puts [format "clock slew %.1f ps: %s %s to %s" $slew $name $master [dict get $larger $master]]
      incr changed
    } elseif {[string match ICG* $master]} {
      $inst setPlacementStatus PLACED
      set copy [eco_split_leaf $inst]
      if {$copy ne ""} {
        puts [format "clock slew %.1f ps: %s split, new gate %s" $slew $name [$copy getName]]
        incr changed
      }
    } else {
      puts [format "clock slew %.1f ps: %s %s left as it is" $slew $name $master]
    }
  }
  return $changed
}
