# Global and detailed routing, fill
source [file join [file dirname [info script]] settings.tcl]

# SS alone: hold was repaired at FF before routing, and one corner keeps the divided clock's latency clean.
load_stage cts SS
read_built_sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_thread_count $thread_count

# global route
# M8 and M9 carry only the supply mesh, so signals stop at M7.
set_layer_adjustments
if {[catch {
    global_route -congestion_iterations $congestion_iterations \
        -congestion_report_file $report_dir/congestion.rpt -verbose
} message]} {
    write_db $build_dir/route_failed.odb
    error "global route overflows ($message): see $report_dir/congestion.rpt and route_failed.odb"
}

estimate_parasitics -global_routing
report_stage_timing global_route

# setup repair on global route parasitics
global_route -start_incremental
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# antennas
# The ASAP7 technology LEF has no antenna rules, so repair_antennas finds nothing to mend here. It is
# kept so that the stage stays right if the rules appear.
repair_antennas

write_db $build_dir/global_route.odb

# detailed route
# Thirty iterations bound the run; markers left after them are listed, not hidden.
detailed_route -droute_end_iter 30 -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
check_antennas
set drc_report $report_dir/route_drc.rpt
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : "unknown (no report)"}]
puts "detailed route: $markers DRC markers"

save_stage routed
