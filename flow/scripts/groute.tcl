# Global route, with slew, capacitance and setup repair on its parasitics at SS
source [file join [file dirname [info script]] settings.tcl]

load_stage cts SS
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

# The SDC picks its port reference pin from the parasitics loaded when it is read, so they come first.
estimate_parasitics -global_routing
read_built_sdc
report_stage_timing global_route

# repair on global-route parasitics
# Repair runs again here because routing lengthens nets beyond the placement estimate. The margins cover
# the step from global to detailed route.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_electrical.rpt
report_clock_figures $report_dir/global_route_clock.txt SS
report_stage_timing global_route_repaired

save_stage 5_1_global_route
