# Hold repair at FF on global-route parasitics
source [file join [file dirname [info script]] settings.tcl]

# FF alone, as sign-off times it. Hold is repaired again because routing took up to 30 ps from the
# placement-stage repair.
load_stage 5_1_global_route FF
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_thread_count $thread_count

set_layer_adjustments
global_route -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
read_built_sdc
report_stage_timing global_route_ff

global_route -start_incremental
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_hold.rpt
estimate_parasitics -global_routing
report_clock_figures $report_dir/global_route_clock_ff.txt FF
report_stage_timing global_route_hold

# antennas
# The ASAP7 technology LEF has no antenna rules, so repair_antennas finds nothing to mend here. It is
# kept so that the stage stays right if the rules appear.
repair_antennas

save_stage 5_2_global_route_hold
