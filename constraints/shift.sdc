# RONDAVEL-MRG scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clocks
# The test controller staggers the four group clocks by 1 ns. The block has no path between groups, and
# shift_groups.sdc, which the delivered shift constraints add, makes any such path a hold check against the offset.
foreach group {0 1 2 3} {
    set rise [expr {$group * 1000}]
    create_clock -name clk_shift$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports clk_shift$group]
    set_clock_uncertainty -setup 35 [get_clocks clk_shift$group]
    set_clock_uncertainty -hold 8 [get_clocks clk_shift$group]
}

# Test controls
# test_mode selects the shift pins at every clock mux and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The kit gives the scan flops an unconditioned D setup and hold arc beside the ones conditioned on SE low.
# With SE held high the flop takes SI, so we drop the D checks to leave only chain paths timed here.
set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
# The test controller holds both resets released while shifting, because the bypassed synchronizers would pass a pulse to every flop.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_ring_n]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their arcs carry twice the variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Scan chains
# Chains 8g to 8g+7 belong to group g, so each pin is timed against its own group clock.
foreach group {0 1 2 3} {
    set outside [at_mean_arrival clk_shift$group]
    set first [expr {$group * 8}]
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain < $first + 8} {incr chain} {
        lappend chain_inputs [get_ports "scan_in\[$chain\]"]
        lappend chain_outputs [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$outside -max 5000 $chain_inputs
    set_input_delay {*}$outside -min 0 $chain_inputs
    set_output_delay {*}$outside -max 5000 $chain_outputs
    set_output_delay {*}$outside -min 0 $chain_outputs
}

# Functional ports
# The tester drives and strobes these pins on the group 0 clock with the scan budget, and reads none of them while shifting.
set tester [at_mean_arrival clk_shift0]
set functional_inputs [get_ports {rd_valid rd_run[*] rd_eor rd_data[*] wr_ready ring_si ring_shift ring_update}]
set functional_outputs [get_ports {rd_ready rd_credit_valid rd_credit_run[*] wr_valid wr_eom wr_data[*] ring_so}]
set_input_delay {*}$tester -max 5000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 5000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs
