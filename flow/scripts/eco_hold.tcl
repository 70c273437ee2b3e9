# Hold ECO at FF on the routed database, then fill
source [file join [file dirname [info script]] settings.tcl]

# FF alone, because a second loaded corner leaks its latency into the divided clock.
load_stage eco_ss FF
read_built_sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_thread_count $thread_count

extract_routed
report_stage_timing eco_ff_before

set masters_before [cell_masters]
set_layer_adjustments
global_route -start_incremental
repair_hold
route_changes $masters_before {} $report_dir/eco_ff_drc.rpt
extract_routed
report_stage_timing eco_ff

# fill
filler_placement $fill_cells
check_placement
global_connect

save_stage eco_final
