# RONDAVEL-MRG scan shift mode, relation between stagger groups (ps)

# Paths between groups
# The four shift clocks are one clock that the test controller staggers, so a later group's edge must not take
# what an earlier group launched in the same shift cycle. Only setup moves on by a period, which leaves hold at
# the later edge of that cycle, where it fails by the offset. A -hold 1 would move hold back a period and hide
# the miss. The block has no such path, and sign-off refuses an exception that matches none, so this file is
# read after shift.sdc only where links between groups can exist, at the top and in the group check.
foreach launch {0 1 2} {
    for {set capture [expr {$launch + 1}]} {$capture < 4} {incr capture} {
        set_multicycle_path -setup 2 -from [get_clocks clk_shift$launch] -to [get_clocks clk_shift$capture]
    }
}
