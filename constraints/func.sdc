# rigaudon_vre functional mode (ps, fF)

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# The divider's clock gate passes edges 1, 2 and 5 of clk, one high phase in two periods.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so they get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# test controls
# Scan and test mode are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# load stream
set load_inputs [get_ports {load_valid load_data[*]}]
set_input_delay {*}$outside -max 515 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 515 [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# ray setup stream
set setup_inputs [get_ports {setup_valid setup_last setup_data[*]}]
set_input_delay {*}$outside -max 420 $setup_inputs
set_input_delay {*}$outside -min 0 $setup_inputs
set_output_delay {*}$outside -max 420 [get_ports setup_ready]
set_output_delay {*}$outside -min 0 [get_ports setup_ready]

# result stream
set result_outputs [get_ports {result_valid result_last result_data[*]}]
set_input_delay {*}$outside -max 420 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 420 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# clock enable, resets and test ports
set_output_delay {*}$outside -max 420 [get_ports axi_clock_enable]
set_output_delay {*}$outside -min 0 [get_ports axi_clock_enable]
set other_inputs [get_ports {rst_n axi_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 420 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# Both resets are asserted without a clock, so their paths to the synchronizers are only bounded to one period.
set reset_synchronizers [get_pins -of_objects [get_cells u_reset_sync.u_*_sync.*] -filter "direction == input && name != CLK"]
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to $reset_synchronizers
# Release is synchronized on the far side, so there is no hold or removal requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}] -to $reset_synchronizers
