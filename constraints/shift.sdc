# rigaudon_vre scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite side
# test_mode holds the divider's gate open, so the AXI4-Lite registers shift on every clk edge.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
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
# Shift holds scan_en and test_mode high for the whole test, but OpenSTA passes no edge through a clock gate
# whose enable or test enable is constant high. scan_en is therefore held at the scan flops' SE pins, not at
# the port, so that every gated register keeps its clock. test_mode is left free, so that axi_clk above keeps
# the latency of the tree ahead of the divider's gate; held at 1 it would start at the gate with none.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# The AXI4-Lite ports count from their own clock's mean, because its registers sit behind the divider's gate,
# later than the core's. The resets keep their functional 420 ps, inside the bound below, so that the
# divider's synchronizer, which has no clear, has a timed input.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {rst_n axi_rst_n} && ![string match s_axi_* $name]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match s_axi_* [get_full_name $port]]} { lappend outputs $port }
}
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_input_delay {*}$outside -max 420 [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n axi_rst_n}]

# asynchronous resets
# Both resets are asserted without a clock, so their paths to the synchronizers are only bounded to one
# functional period (938 ps).
set reset_synchronizers [get_pins -of_objects [get_cells u_reset_sync.u_*_sync.*] -filter "direction == input && name != CLK"]
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to $reset_synchronizers
# Release is synchronized on the far side, so there is no hold or removal requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}] -to $reset_synchronizers
