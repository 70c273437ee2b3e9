# Timing-driven global placement and electrical repair
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_1_scan_swap
read_sdc $func_sdc
# The test controls are freed so that buffer_ports and the placer's repair build their trees too.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ties and buffers
# Ties are split per load here, once they can be placed on rows.
set flavour [string map {VT ""} [lindex $vt_list 0]]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$flavour/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour/H]
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

# functional timing
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
report_worst_slack -max
report_tns

save_stage 3_2_global_place
