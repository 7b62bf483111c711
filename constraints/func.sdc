# RONDAVEL-MRG functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Test controls
# test_mode is tied low by the chip outside test, which also points every clock mux at clk or clk_ring.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever test_mode is low, so the scan muxes and clock gate test pins stay functional.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their arcs carry twice the variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Input stream from the read DMA
set outside [at_mean_arrival clk]
set read_inputs [get_ports {rd_valid rd_run[*] rd_eor rd_data[*]}]
set read_outputs [get_ports {rd_ready rd_credit_valid rd_credit_run[*]}]
set_input_delay {*}$outside -max 530 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 530 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Output stream to the write DMA
set write_inputs [get_ports wr_ready]
set write_outputs [get_ports {wr_valid wr_eom wr_data[*]}]
set_input_delay {*}$outside -max 590 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 590 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# Control ring
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_so]

# Scan ports
# scan_in reaches only the first flops' scan inputs, which scan_en at 0 deselects, so the pins get
# half a period against the mean clock arrival for check_setup, as any pin held by the chip would.
set_input_delay {*}$outside -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# The last flop of each chain drives scan_out with functional data here, and only the test controller reads the pin, in shift mode.
set_output_delay 0 -clock clk [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# rst_n is asynchronous and reaches only the set and clear pins of the core reset synchronizer, so it is bounded, not clocked.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# rst_ring_n is asynchronous and enters the ring reset synchronizer as data, so it is bounded, not clocked.
# The bound needs an arrival to start from, and zero against clk_ring gives one without claiming a budget.
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Crossings between clk and clk_ring
# The update request and the status toggle cross through two-flop synchronizers on clk, and the configuration word is held while the request settles.
# One core period bounds the skew between bits of a word, and hold is meaningless between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
# The status snapshot goes the other way without a synchronizer. It loads at most 4.7 ns after a ring edge and holds past the next one,
# so under the same bound it has settled at the ring register before that edge. Core reset crosses through a two-flop synchronizer on clk_ring.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
