# Scan links between shift groups under the shift constraints (sta, from the project's root)

proc fail {message} {
    puts "FAIL shift group check: $message"
    exit 1
}

proc kit_library {name} {
    set found [glob -nocomplain -directory $::library_dir $name]
    if {[llength $found] != 1} {
        fail "[llength $found] Liberty files match $::library_dir/$name, not one"
    }
    return [lindex $found 0]
}

if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/shift_group_check"}]
file mkdir $work

# Block ports
# The RTL is elaborated and its top stripped down to the ports, so the links sit behind exactly the
# ports that the constraints name. The kit cells and macros that the RTL places are read as black boxes.
set rtl_files [concat rtl/mrg_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/mrg_pkg.sv]]
set yosys_script {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        append yosys_script "read_liberty -lib -overwrite [kit_library asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]\n"
    }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
    append yosys_script "read_liberty -lib [kit_library $macro.lib]\n"
}
append yosys_script "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top rondavel_mrg $rtl_files\n"
append yosys_script "cd rondavel_mrg\ndelete c:* p:* m:*\ndelete w:* x:* %d\ncd\n"
append yosys_script "write_verilog -noattr $work/ports.v\n"
set script_file [open $work/ports.ys w]
puts -nonewline $script_file $yosys_script
close $script_file
if {[catch {exec yosys -q -l $work/ports.log -s $work/ports.ys >@ stdout 2>@ stderr}]} {
    fail "the RTL does not elaborate, see $work/ports.log"
}

set ports_file [open $work/ports.v]
set ports_text [read $ports_file]
close $ports_file
if {![regexp {^(.*\n)endmodule\s*$} $ports_text -> netlist]} {
    fail "$work/ports.v does not end with the top module"
}
foreach port {clk_shift0 clk_shift1 clk_shift2 clk_shift3 scan_en} {
    if {![regexp -line "^\\s*input $port;\$" $netlist]} {
        fail "$work/ports.v has no input $port"
    }
}

# Links between groups
# Each ordered pair of groups gets one chain link as the stitched chains have it, from the QN of a
# scan flop through one buffer to the SI of the next, with SE on scan_en.
set pairs {}
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch == $capture} {
            continue
        }
        set pair ${launch}_$capture
        append netlist "  wire launch_q_$pair;\n  wire link_$pair;\n"
        append netlist "  SDFHx1_ASAP7_75t_L launch_$pair (.CLK(clk_shift$launch), .SE(scan_en), .QN(launch_q_$pair));\n"
        append netlist "  BUFx2_ASAP7_75t_R buffer_$pair (.A(launch_q_$pair), .Y(link_$pair));\n"
        append netlist "  SDFHx1_ASAP7_75t_L capture_$pair (.CLK(clk_shift$capture), .SE(scan_en), .SI(link_$pair));\n"
        lappend pairs [list $launch $capture]
    }
}
append netlist "endmodule\n"
set netlist_file [open $work/links.v w]
puts -nonewline $netlist_file $netlist
close $netlist_file

# Libraries and design at SS
read_liberty [kit_library asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_liberty [kit_library asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_liberty [kit_library $macro.lib]
}
read_verilog $work/links.v
link_design rondavel_mrg

# Shift constraints, unchanged
# An SDC name that matches nothing is only a warning, so we stop on any warning.
set sdc_path [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_path} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_status} {
    fail "reading $sdc_path failed: $sdc_error"
}
if {[regexp -line {^.*(Warning|Error).*$} $sdc_log problem]} {
    fail "$sdc_path: $problem"
}

# The slack of one link and how long after its launch clock the capture clock arrives, in ps
proc link_timing {launch capture side} {
    set from [get_pins launch_${launch}_$capture/CLK]
    set to [get_pins capture_${launch}_$capture/SI]
    set paths [find_timing_paths -from $from -to $to -path_delay $side]
    if {[llength $paths] != 1} {
        fail "clk_shift$launch to clk_shift$capture: [llength $paths] $side paths found, not one"
    }
    set slack [get_property [lindex $paths 0] slack]
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $side -format full -digits 2
    set report [sta::redirect_string_end]
    set arrivals [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock network delay \((ideal|propagated)\)$} $report]
    if {![string is double -strict $slack] || [llength $arrivals] != 6} {
        puts $report
        fail "clk_shift$launch to clk_shift$capture: $side report not understood"
    }
    return [list $slack [expr {[lindex $arrivals 4] - [lindex $arrivals 1]}]]
}

# Checks of every pair
# The test controller moves each group 1 ns after the one before it, in a 10 ns shift cycle. From an
# earlier group, hold must be checked at the later group's edge of the same cycle and miss by about
# the offset, within 100 ps for the link's own delay. From a later group, both checks are met.
set period 10000
set offset 1000
set window 100
set failed 0
foreach pair $pairs {
    lassign $pair launch capture
    lassign [link_timing $launch $capture max] setup_slack setup_after
    lassign [link_timing $launch $capture min] hold_slack hold_after
    set stagger [expr {$offset * ($capture - $launch)}]
    if {$launch < $capture} {
        set hold_good [expr {abs($hold_slack + $stagger) <= $window}]
    } else {
        set hold_good [expr {$hold_slack >= 0}]
    }
    set good [expr {$setup_slack >= 0 && $hold_good && $setup_after == $period + $stagger && $hold_after == $stagger}]
    set verdict [expr {$good ? "as expected" : "WRONG"}]
    puts [format "clk_shift%d to clk_shift%d  setup %8.1f ps (capture at %+6.0f)  hold %8.1f ps (capture at %+6.0f)  %s" \
        $launch $capture $setup_slack $setup_after $hold_slack $hold_after $verdict]
    incr failed [expr {!$good}]
}

if {[llength $pairs] != 12} {
    fail "[llength $pairs] pairs of groups, not 12"
}
if {$failed} {
    fail "$failed of [llength $pairs] pairs of groups wrong with $sdc_path"
}
puts "PASS shift group check: [llength $pairs] pairs of groups as expected with $sdc_path"
