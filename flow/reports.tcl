# Placed timing, area and cell reports
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# setup at SS, hold at FF
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/5_hold_paths.txt
set summary [open $reports/5_timing.txt w]
foreach scene {slow fast} {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary

# Worst setup paths grouped by the units at their ends
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    return port
  }
  set unit [lindex [split $name ./] 0]
  return [expr {[string match u_* $unit] ? $unit : "top"}]
}
set groups {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
set grouped [open $reports/5_setup_by_unit.txt w]
puts $grouped [format "%-48s %8s %10s" "start -> end" "paths" "worst ps"]
foreach key [lsort -command {apply {{a b} {upvar groups groups; expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  puts $grouped [format "%-48s %8d %10.1f" $key $count $worst]
}
close $grouped

# area, utilization and cells by type and threshold voltage
utl::redirectFileBegin $reports/5_area.txt
report_design_area
utl::redirectFileEnd
report_cell_usage -verbose -file $reports/5_cell_usage.txt
set vt_count [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr vt_count $vt
    incr total
  }
}
set vt_report [open $reports/5_vt.txt w]
foreach vt {L R SL} label {LVT RVT SLVT} {
  puts $vt_report [format "%-5s %8d  %5.1f %%" $label [dict get $vt_count $vt] [expr {100.0 * [dict get $vt_count $vt] / $total}]]
}
puts $vt_report [format "%-5s %8d" total $total]
close $vt_report
