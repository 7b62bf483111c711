# Timing ECO, after the Vt stage: port buffers moved to their pins on the
# routed result (8_3_eco_vt.odb, timed on 8_3_eco_clock.spef), to
# 8_3_eco_ports.odb with its extraction 8_3_eco_ports.spef.
#
# Cause. The timing abstract gives the top a port's net inside the block as
# a lumped pin capacitance. Where a port's only cell is a buffer far from
# the pin, the top times that wire as a lumped load while the block times it
# as a distributed one. In run 24 the placement stage's repair left the
# buffer of rd_valid (a BUFx12f on the west edge) 64.9 um from its pin,
# halfway to its logic: the abstract gave the pin 12.04 fF, and its input
# setup and hold differed from the flat timing by up to 10.4 ps against the
# 5 ps that the abstract check allows. The tree stage (flow/cts.tcl) moves
# the buffers of the south pins only; every other port's cell in run 24 lay
# within 11.4 um of its pin.
#
# Fix. A signal port whose net reaches a single cell, a buffer that is
# placed (not fixed) and more than PORT_BUFFER_UM from the pin, has that
# buffer moved next to the pin and legalized with every other cell locked.
# Clock ports are left alone: their cell is the root of a tree.
#
# Steps, each in an openroad process of its own:
#   move:    the buffers moved and legalized, the wires of their nets and of
#            the nets that cross their new sites on M1 and M2 destroyed,
#            incremental global route;
#   route:   incremental detailed routing of the nets without wires; nets at
#            the markers that it leaves are routed again, and if markers
#            remain, every signal net is routed again from its global route
#            (as in flow/eco_clock_buffers.tcl);
#   extract: the routed result to 8_3_eco_ports.spef;
#   check:   the timing of every scene, and the paths of the moved ports.
# Shared procedures: flow/eco_common.tcl.
set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] eco_common.tcl]
set summary_file $::env(REPORTS_DIR)/8_3_eco_ports.txt
set ports_input $::env(BUILD_DIR)/8_3_eco_vt.odb
set ports_input_spef $::env(BUILD_DIR)/8_3_eco_clock.spef
set ports_placed $::env(BUILD_DIR)/8_3_eco_ports_placed.odb
set ports_routed $::env(BUILD_DIR)/8_3_eco_ports_routed.odb
set ports_output $::env(BUILD_DIR)/8_3_eco_ports.odb
set ports_spef $::env(BUILD_DIR)/8_3_eco_ports.spef
set moved_list $::env(REPORTS_DIR)/8_3_eco_ports_moved.txt
set drc_report $::env(REPORTS_DIR)/8_3_eco_ports_drc.rpt
set port_buffer_um [expr {[info exists ::env(PORT_BUFFER_UM)] ? $::env(PORT_BUFFER_UM) : 15.0}]

# Steps log as 8_3_eco_ports_<step>.log.
proc run_step {name args} {
  set ::env(ECO_STEP) $name
  set ::env(ECO_ARGS) $args
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $::env(LOGS_DIR)/8_3_eco_ports_$name.log \
    $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_STEP) ::env(ECO_ARGS)
}

proc count_violations {} {
  set violations 0
  if {[file exists $::drc_report]} {
    set report [open $::drc_report]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}

if {$step eq "stage"} {
  set started [clock seconds]
  file delete -force $summary_file $moved_list $drc_report $ports_placed $ports_routed $ports_output $ports_spef
  append_summary [list "Port buffer ECO of $ports_input, buffers over $port_buffer_um um from their pins"]
  run_step move
  run_step route
  run_step extract $ports_routed $ports_spef
  append_summary [list "" [format "%-24s %-8s %-3s %9s %11s %6s %9s %11s %6s" stage mode "" "setup WNS" "setup TNS" fail \
    "hold WNS" "hold TNS" fail]]
  run_step check
  set violations [count_violations]
  append_summary [list "routing violations left: $violations" \
    [format "run time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]]
  if {$violations} {
    error "$violations routing violations left after the port buffer ECO ([file tail $drc_report])"
  }
  file rename -force $ports_routed $ports_output
  exit
}

proc um_distance {box x y} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}
}

if {$step eq "move"} {
  set single_corner 1
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $ports_input
  prepare_global_route
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Buffers to move: one cell on the port's net, a placed buffer beyond the
  # limit. A port net with several cells (test_mode) has no port buffer.
  set moves {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [um_distance [$inst getBBox] $px $py]
    if {$distance > $port_buffer_um} {
      lappend moves [list $bterm $inst $px $py $distance [$inst getLocation]]
    }
  }

  # Nets that keep their wires: pins, cells and places as they were
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  global_route -start_incremental

  # Each buffer goes to the corner of the core nearest its pin; the
  # legalizer then takes the nearest free sites, every other cell locked.
  foreach move $moves {
    lassign $move bterm inst px py
    set master [$inst getMaster]
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  set moved_insts [lmap move $moves {lindex $move 1}]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved_insts && [$inst getPlacementStatus] eq "PLACED"} {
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
  set shifted 0
  foreach inst [$block getInsts] {
    if {$inst ni $moved_insts && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
      incr shifted
    }
  }
  if {$shifted} {
    error "$shifted locked cells moved in legalization"
  }

  # The record of the moves, and the limit met at the new places
  set lines [list "buffers moved: [llength $moves]"]
  set file [open $moved_list w]
  foreach move $moves {
    lassign $move bterm inst px py before from
    set after [um_distance [$inst getBBox] $px $py]
    set line [format "  %s: %s %s from (%.2f, %.2f) to (%.2f, %.2f), %.1f um from its pin, was %.1f um" \
      [$bterm getName] [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
      $after $before]
    lappend lines $line
    puts $file [list [$bterm getName] [$inst getName] $after $before]
    if {$after > $port_buffer_um} {
      close $file
      append_summary $lines
      error "[$inst getName] of [$bterm getName] is still $after um from its pin"
    }
  }
  close $file

  # Wires destroyed: the nets of the moved buffers, and every net with a
  # global route on M1 or M2 over a buffer's new place, where its wires may
  # meet the buffer's pins. In run 20 the router, given only the changed
  # nets, kept the old wires round the new cells and stood at 45 markers
  # for 126 iterations (flow/eco_clock_buffers.tcl).
  set sites {}
  foreach inst $moved_insts {
    set box [$inst getBBox]
    set margin [expr {$dbu / 2}]
    lappend sites [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set destroyed_changed 0
  set destroyed_crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed_changed
      continue
    }
    set crossing 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2}} {
        continue
      }
      set box [$guide getBox]
      foreach site $sites {
        lassign $site x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set crossing 1
        }
      }
    }
    if {$crossing} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed_crossing
    }
  }
  global_route -end_incremental -verbose
  lappend lines "wires destroyed on $destroyed_changed changed nets and $destroyed_crossing nets over the new places"
  append_summary $lines
  if {[llength $moves] && !$destroyed_changed} {
    error "buffers moved but no net changed"
  }
  write_db $ports_placed
  exit
}

# Detailed routing of the nets without wires
if {$step eq "route"} {
  set single_corner 1
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $ports_placed
  prepare_global_route
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {![llength [$net getGuides]]} {
        error "net [$net getName] has no wires and no global route"
      }
      incr unrouted
    }
  }
  puts "nets without wires: $unrouted"

  # As in flow/eco_clock_buffers.tcl: a net whose pin loses its access
  # (DRT-1231) loses its wires too, and the router runs again.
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
  proc reroute {nets} {
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_detail
  }
  route_detail
  for {set round 1} {$round <= 2} {incr round} {
    set nets [marked_nets]
    if {![llength $nets]} {
      break
    }
    puts "rerouting [llength $nets] nets at routing markers, round $round"
    reroute $nets
  }
  set violations [count_violations]
  append_summary [list "incremental detailed route: $unrouted nets, $violations markers left"]
  if {$violations} {
    # every signal net from its global route
    set all {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend all $net
      }
    }
    append_summary [list "every signal net routed again: [llength $all]"]
    foreach net $all {
      odb::dbWire_destroy [$net getWire]
    }
    route_detail
    for {set round 1} {$round <= 2} {incr round} {
      set nets [marked_nets]
      if {![llength $nets]} {
        break
      }
      puts "rerouting [llength $nets] nets at routing markers, round $round"
      reroute $nets
    }
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 20
    route_detail
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/8_3_eco_ports_antennas.txt
  global_connect
  write_db $ports_routed
  exit
}

# Timing of the routed result in every scene, and the paths of the moved
# ports in each
if {$step eq "check"} {
  load_timing $ports_routed $ports_spef
  append_summary [timing_summary "routed and extracted"]
  set ports {}
  set file [open $moved_list]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
      lappend ports [lindex $line 0]
    }
  }
  close $file
  set paths $::env(REPORTS_DIR)/8_3_eco_ports_paths.txt
  set out [open $paths w]
  close $out
  set lines {}
  foreach port $ports {
    foreach scene [get_scenes *] {
      set line [format "  %-12s %-14s" $port $scene]
      foreach min_max {max min} {
        set found [find_timing_paths -through [get_ports $port] -scenes $scene -path_delay $min_max]
        if {[llength $found]} {
          append line [format " %s %.1f ps" [expr {$min_max eq "max" ? "setup" : "hold"}] \
            [get_property [lindex $found 0] slack]]
        } else {
          append line [format " %s -" [expr {$min_max eq "max" ? "setup" : "hold"}]]
        }
      }
      lappend lines $line
      report_checks -through [get_ports $port] -scenes $scene -path_delay min_max -fields {slew cap fanout} \
        -digits 1 >> $paths
    }
  }
  if {[llength $ports]} {
    append_summary [list "paths of the moved ports:" {*}$lines]
  }
  exit
}

error "unknown ECO_STEP $step"
