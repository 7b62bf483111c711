# Clock leaves of the timing ECO: a gate copy split in two
#
# A gate copy drives its flops directly (flow/clock_leaves.py). That stage
# lets a sparse leaf of fewer flops spread further, and on the routed layout
# of run 11 such leaves set both the clock pin slew at TT (72.0 ps against
# 60) and the latest insertion at SS (374.0 ps against 350): an ICGx5 with
# eight flops over 31 x 21 um gave 59 ps of slew at its output and 13 ps of
# wire to the last flop. ICGx5 is the largest gate whose pins lie on M1
# alone; the larger ICGx*DC gates have M2 pins, and in run 11 682 of the 779
# markers that the ECO's routing could not clear lay within 1 um of the
# ICGx8DC cells that it had swapped in. So such a leaf is split instead:
# a copy of the gate, on the same CLK, ENA and SE nets, takes the half of
# the flops on one side of the leaf's longer extent, and each gate goes to
# the median of its own half. The function is that of the gate, as for the
# copies that flow/clock_leaves.py makes.

proc eco_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_place_at_median {inst members} {
  set xs [lsort -integer [lmap member $members {lindex [eco_inst_centre $member] 0}]]
  set ys [lsort -integer [lmap member $members {lindex [eco_inst_centre $member] 1}]]
  set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [[$inst getMaster] getWidth] / 2}]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Splits the leaf of gate copy inst. Returns the new gate, or "" where the
# leaf has fewer than two flops. Raises an error where the gate drives
# anything but flop clock pins.
proc eco_split_leaf {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      error "gate [$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a flop clock pin"
    }
    lappend flops [$iterm getInst]
  }
  if {[llength $flops] < 2 || [llength [$net getBTerms]]} {
    return ""
  }
  set xs [lmap flop $flops {lindex [eco_inst_centre $flop] 0}]
  set ys [lmap flop $flops {lindex [eco_inst_centre $flop] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap flop $flops {list [lindex [eco_inst_centre $flop] [expr {$wide ? 0 : 1}]] $flop}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $ordered] / 2}]
  set kept [lrange $ordered 0 [expr {$half - 1}]]
  set moved [lrange $ordered $half end]

  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  if {$copy eq "NULL"} {
    error "gate [$inst getName] was split before"
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  foreach flop $moved {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $copy_net
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  eco_place_at_median $inst $kept
  eco_place_at_median $copy $moved
  return $copy
}
