# Detailed route on the guides of the global-route stages
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_2_global_route_hold SS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count

# Thirty iterations bound the run. Markers left after them stay in the report.
detailed_route -droute_end_iter 30 -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
check_antennas
set drc_report $report_dir/route_drc.rpt
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : "unknown (no report)"}]
puts "detailed route: $markers DRC markers"

save_stage routed
