# Hold repair at the fast corner
source [file join [file dirname [info script]] settings.tcl]

# With both corners loaded, the divided clock takes the slow latency up to its gate at the fast corner
# too, which shows AXI4-Lite hold misses of 250 ps that a single-corner timer does not see.
load_stage 4_1_clock_tree FF
set_layer_parasitics
set_dont_use $repair_dont_use
estimate_parasitics -placement
read_built_sdc
report_stage_timing hold_before

# The test controls are freed so that the scan enable tree gets hold repair as well.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures $report_dir/cts_clock_ff.txt FF
report_stage_timing cts_ff

save_stage cts
