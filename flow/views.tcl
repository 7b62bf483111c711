# Parasitics of the final layout at one corner, or its timing abstract in one mode (VIEW_CORNER, VIEW_MODE)

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set design $::env(DESIGN)
set views $::env(BUILD_DIR)/views
set work $::env(BUILD_DIR)/views_work
set spef $views/${design}_$corner.spef
set slews $work/port_slews_$corner.tcl
file mkdir $views $work

# Libraries of this corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold misses at the top. So each corner
# gets a session of its own.
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_$file
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/9_final.odb

# Parasitics
# A placed database has no wires to extract. VIEW_PARASITICS=placement
# writes estimated views from it, for a top that starts before routing.
# Otherwise the corner's first session extracts and writes the SPEF, and
# the session of each mode reads it.
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extracted"}]
if {$parasitics eq "placement"} {
  source $::env(SETRC_TCL)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  estimate_parasitics -placement
} elseif {$mode ne ""} {
  read_spef $spef
} else {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {!$wired} {
    error "$::env(BUILD_DIR)/9_final.odb has no routed net to extract"
  }

  # Neither the extraction rules nor the technology LEF give the cuts a
  # resistance, so they take the platform's figures (kohm in setRC.tcl).
  set tech [ord::get_db_tech]
  set rc_file [open $::env(SETRC_TCL)]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $rc_file

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Input slews
# write_timing_model counts an input's driving cell into every arc from that
# port, the clock port too, and the top would then read hold from the block
# too optimistic. The abstract is made without the SDC's driving cells, but
# each port keeps the slew that its driving cell gives on this layout, which
# the corner's first session measures. The modes must drive alike.
if {$mode eq ""} {
  set drives {}
  # The modes' own SDCs only: constraints/ also holds additions that only
  # the delivered copies carry, such as the shift groups' relation.
  foreach view_mode $::env(VIEW_MODES) {
    set sdc_file [open constraints/$view_mode.sdc]
    lappend drives [lsearch -all -inline -regexp [split [read $sdc_file] \n] {^\s*set_driving_cell\M}]
    close $sdc_file
  }
  if {[llength [lsort -unique $drives]] != 1 || ![llength [lindex $drives 0]]} {
    error "the modes' SDCs set different driving cells or none: [lsort -unique $drives]"
  }
  foreach command [lindex $drives 0] {
    eval $command
  }
  set lines {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        error "no $edge slew at $name"
      }
      lappend lines [format "set_input_transition -%s %.3f \[get_ports {%s}\]" $edge $slew $name]
    }
  }
  set slews_file [open $slews w]
  puts $slews_file [join $lines \n]
  close $slews_file
  puts "wrote the slews of [expr {[llength $lines] / 2}] inputs with $parasitics parasitics"
  exit
}

# Constraints
set source_file [open constraints/$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source_file] \n] {^\s*set_driving_cell\M}]
close $source_file
set sdc $work/${mode}_$corner.sdc
set copy_file [open $sdc w]
puts -nonewline $copy_file [join $lines \n]
close $copy_file

set ::clock_tree_built 1
read_sdc $sdc
source $slews
set_propagated_clock [all_clocks]

# Shift clocks through the clock gates
# OpenSTA evaluates an ICG whose SE is held high as a constant output, so
# every register behind a gate would lose its clock in shift, and with it
# the chains. As in scripts/shift_report.tcl, scan_en is freed at the port
# and the SE pin of every scan flop is held instead, which keeps each flop
# on its scan input and lets the gates pass the clock as the cells do. The
# gate enable checks that this creates are no shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
}

# Inputs bounded by set_max_delay
# A port whose paths all end in a set_max_delay bound (an asynchronous
# reset, a crossing) has no clocked check that Liberty can hold. Its arcs
# are left out, and the SDC carries the bound to the top. A port with both
# kinds of path would need either, so it stops the view.
set bounded {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::find_pin $name]]} {
    continue
  }
  set kinds {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    lappend kinds [expr {[$path_end is_path_delay] ? "bound" : "check"}]
  }
  if {"bound" in $kinds && "check" in $kinds} {
    error "$name has paths to both clocked checks and set_max_delay bounds"
  }
  if {"bound" in $kinds} {
    lappend bounded $name
  }
}

# Model
set library ${design}_${mode}_$corner
set model $work/$library.lib
write_timing_model -library_name $library -cell_name $design $model

# Port timing
# For each data port and edge: the latest and earliest arrival that the
# block accepts (setup, hold) and the latest and earliest output arrival.
proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

proc port_times {} {
  set times {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set direction [get_property $port direction]
    if {[sta::is_clock_src $pin] || $direction ni {input output}} {
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$direction eq "input" && !$loaded} {
      continue
    }
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set late [get_property $pin arrival_max_$edge]
        set setup_slack [get_property $pin slack_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        set hold_slack [get_property $pin slack_min_$edge]
        if {[finite $late $setup_slack]} {
          dict set times $name setup_$edge [expr {$late + $setup_slack}]
        }
        if {[finite $early $hold_slack]} {
          dict set times $name hold_$edge [expr {$early - $hold_slack}]
        }
      } else {
        foreach side {max min} {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {[finite $arrival]} {
            dict set times $name ${side}_$edge $arrival
          }
        }
      }
    }
  }
  return $times
}

set derated [port_times]
unset_timing_derate
set nominal [port_times]

# Corrections
# write_timing_model sets the SDC's derates aside, so its setup and hold
# arcs hold nominal delays, while the top derates only delay arcs. Each
# check gets the difference between derated and nominal timing at its port.
set check_shift {}
dict for {name figures} $nominal {
  foreach edge {rise fall} {
    if {[dict exists $figures setup_$edge] && [dict exists $derated $name setup_$edge]} {
      dict set check_shift $name setup_$edge [expr {[dict get $figures setup_$edge] - [dict get $derated $name setup_$edge]}]
    }
    if {[dict exists $figures hold_$edge] && [dict exists $derated $name hold_$edge]} {
      dict set check_shift $name hold_$edge [expr {[dict get $derated $name hold_$edge] - [dict get $figures hold_$edge]}]
    }
  }
}

# The clock-to-output tables take the output's own wire as a lumped load
# and are several ps late at the SDC's load, and the tool writes them from
# the longest path only. Each table is moved to the block's nominal
# arrival at that load, and an output whose shortest path is shorter gets
# a second arc for it. The top takes the larger arc for setup and the
# smaller one for hold.
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set upper 1
  while {$upper < $last && [lindex $axis $upper] < $load} {
    incr upper
  }
  set x0 [lindex $axis $upper-1]
  set x1 [lindex $axis $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set edge_times {}
set source_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set source_clocks [get_full_name $source] [get_name $clock]
    foreach edge {rise fall} {
      dict set edge_times [get_full_name $source] $edge [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
    }
  }
}

# Supply pins
# The tool writes the supply ports as data inputs. They become pg_pin
# groups on the voltage maps of the library's nominal voltage.
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
    dict set supplies [$net getName] [expr {[$net getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  }
}

# Abstract
# OpenSTA merges two arcs that differ only in their tables, so the second
# clock-to-output arc carries an sdf_cond label to keep it apart.
set derated_checks {}
set moved 0
set shortest 0
set launch_clocks {}
set model_file [open $model]
set model_lines [split [string trimright [read $model_file] \n] \n]
close $model_file
set output {"/* flow/views.tcl: generated, do not edit */"}
set pin ""
set type ""
set group {}
set supply ""
set dropped 0
foreach line $model_lines {
  if {$supply ne ""} {
    if {[string match *timing* $line]} {
      error "supply pin $supply has timing in $model"
    }
    if {$line eq "    \}"} {
      set supply ""
    }
    continue
  }
  if {[regexp {^  nom_voltage\s+:\s+(\S+);} $line -> voltage]} {
    lappend output $line
    dict for {name pg_type} $supplies {
      lappend output "  voltage_map($name, [expr {$pg_type eq "primary_power" ? $voltage : "0.0"}]);"
    }
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set type ""
    if {[dict exists $supplies $pin]} {
      lappend output "    pg_pin(\"$pin\") \{" "      voltage_name : \"$pin\";" "      pg_type : [dict get $supplies $pin];" "    \}"
      set supply $pin
      continue
    }
  }
  regexp {^\s+timing_type : (\w+);} $line -> type
  regexp {^\s+(rise|fall)_constraint\(} $line -> edge
  if {[regexp {^(\s+)values\("([-0-9.]+)"\);$} $line -> indent value] && [regexp {^(setup|hold)_} $type -> check]
      && [dict exists $check_shift $pin ${check}_$edge]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value + [dict get $check_shift $pin ${check}_$edge]}]]
    if {$pin ni $bounded} {
      dict set derated_checks $pin 1
    }
  }

  # Timing groups
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {$line ne "      \}"} {
      continue
    }
    if {$pin in $bounded} {
      incr dropped
      set group {}
      continue
    }
    if {![regexp {^(rising|falling)_edge$} $type -> launch]} {
      lappend output {*}$group
      set group {}
      continue
    }

    # clock-to-output arc
    regexp {related_pin : "([^"]+)";} [join $group \n] -> clock_pin
    dict set launch_clocks $pin [dict get $source_clocks $clock_pin] 1
    set launch_time [dict get $edge_times $clock_pin [expr {$launch eq "rising" ? "rise" : "fall"}]]
    set port [get_ports $pin]
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    set longest {}
    set shorter {}
    set table ""
    set second 0
    foreach member $group {
      regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table
      regexp {index_1\("([^"]+)"\)} $member -> axis
      if {$table in {cell_rise cell_fall} && [regexp {^(\s+)values\("([^"]+)"\);$} $member -> indent values]} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $nominal $pin max_$edge] || ![dict exists $nominal $pin min_$edge]} {
          error "$pin has a $table arc from $clock_pin but no $edge arrival in the block"
        }
        set values [split $values ,]
        set at_load [table_value [lmap x [split $axis ,] {string trim $x}] $values $load]
        set late [expr {[dict get $nominal $pin max_$edge] - $launch_time - $at_load}]
        set early [expr {[dict get $nominal $pin min_$edge] - $launch_time - $at_load}]
        lappend longest [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $late}]}] ,]]
        lappend shorter [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $early}]}] ,]]
        if {$early < $late - 0.0005} {
          set second 1
        }
      } else {
        lappend longest $member
        lappend shorter $member
        if {[string match {*timing_type : *} $member]} {
          lappend shorter "        sdf_cond : \"shortest_path\";"
        }
      }
    }
    lappend output {*}$longest
    incr moved
    if {$second} {
      lappend output {*}$shorter
      incr shortest
    }
    set group {}
    continue
  }
  lappend output $line
}

# One launch clock an output
# The arrivals above are taken at the port, whatever launched them.
dict for {name clocks} $launch_clocks {
  if {[dict size $clocks] > 1} {
    error "$name is launched by [join [dict keys $clocks] { and }], which one arrival cannot tell apart"
  }
}

set lib $views/$library.lib
set lib_file [open $lib w]
puts $lib_file [join $output \n]
close $lib_file
puts "wrote $lib with $parasitics parasitics: [dict size $derated_checks] inputs with derated checks,\
  $moved clock-to-output arcs moved to the block's arrival, $shortest of them with a shortest-path arc"
if {[llength $bounded]} {
  puts "left out $dropped arcs of the inputs bounded by set_max_delay: [join $bounded {, }]"
}
