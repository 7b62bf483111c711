# RONDAVEL-MRG scan capture mode (ps, fF)

source /opt/signoff/sdc.tcl

# Capture clock
# The test controller pulses the four shift pins on the same edge for capture, so one clock stands on all of them.
create_clock -name clk_capture -period 10000 [get_ports {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -setup 35 [get_clocks clk_capture]
set_clock_uncertainty -hold 8 [get_clocks clk_capture]

# Test controls
# test_mode selects the shift pins at every clock mux and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en low lets every scan flop capture its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds both resets released during capture, because the bypassed synchronizers would pass a pulse to every flop.
# The reset network is timed from its synchronizers in func mode at the core period.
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

# Scan ports
set outside [at_mean_arrival clk_capture]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# In chip test the DMAs and the ring master are scan logic on the same capture pulse, so these pins get the scan budget.
set functional_inputs [get_ports {rd_valid rd_run[*] rd_eor rd_data[*] wr_ready ring_si ring_shift ring_update}]
set functional_outputs [get_ports {rd_ready rd_credit_valid rd_credit_run[*] wr_valid wr_eom wr_data[*] ring_so}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
