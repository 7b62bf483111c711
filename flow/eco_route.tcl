# Timing ECO, second stage: routing of the repaired database
# (8_2_eco_placed.odb), extraction and timing of the result, to 8_2_eco.odb.
# Steps and shared procedures: flow/eco_common.tcl.
set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] eco_common.tcl]

# Stage
if {$step eq "stage"} {
  set started [clock seconds]
  file delete -force $drc_report $::env(BUILD_DIR)/8_2_eco.odb $::env(BUILD_DIR)/8_2_eco_violations.odb
  run_step route
  run_step extract $routed $::env(BUILD_DIR)/8_2_eco.spef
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
  # A routed result with violations is kept under another name for a look.
  if {$violations} {
    file rename -force $routed $::env(BUILD_DIR)/8_2_eco_violations.odb
    error "$violations routing violations left after the timing ECO (8_2_eco_drc.rpt, 8_2_eco_violations.odb)"
  }
  file rename -force $routed $::env(BUILD_DIR)/8_2_eco.odb
  exit
}

# Detailed routing
if {$step eq "route"} {
  set single_corner 1
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $placed
  prepare_global_route
  set block [ord::get_db_block]

  # Every signal net is routed again from its global route. In run 12 the
  # incremental routing, with the wires of the 534 changed nets alone
  # destroyed, settled at 445 violations in each of its last 58 iterations,
  # 290 of them within 1 um of the split gates (ICGx5 has its CLK pin and an
  # obstruction on M2), where the router kept its neighbours' wires; run 11's
  # stalled the same way. The full detailed route of run 11 went from 30,864
  # violations to 0 in five iterations. The repair step's incremental global
  # route left a guide on every net that has wires.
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

  # The router can stop with DRT-1231 on a pin of a net that the ECO did
  # not touch, whose access the new cells took away (runs 11 and 12, when
  # only the changed nets were routed again). That net loses its wires too,
  # and the router runs again.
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

  # Signal nets in the router's report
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

  # The router settles on markers between new and old wires that it does
  # not rip up by itself, so the nets at each marker are routed again.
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

  # Antennas left by the router
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 20
    route_detail
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/8_2_eco_antennas.txt
  global_connect
  write_db $routed
  exit
}

# Timing of the routed result
if {$step eq "check"} {
  load_timing $routed $::env(BUILD_DIR)/8_2_eco.spef
  append_summary [timing_summary "routed and extracted"]
  append_summary [list "cells in the routed result: [llength [[ord::get_db_block] getInsts]]"]
  set paths $::env(REPORTS_DIR)/8_2_eco_paths.txt
  report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1 > $paths
  foreach scene [get_scenes *] {
    report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
  }
  exit
}

error "unknown ECO_STEP $step"
