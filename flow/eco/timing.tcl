# Timing of one database (ECO_STAGE: start or final) at one corner (FLOW_CORNER) in one mode (ECO_MODE), on
# its extracted parasitics (ECO_STAGE.spef), into reports/timing_STAGE_MODE_CORNER.txt
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
load_eco_mode $stage $eco_corner $build_dir/$stage.spef $mode

# endpoints with hold slack under 6 ps, the goal of the ECO
set under 0
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 6] {
    if {[sta::time_sta_ui [$path_end slack]] < 6.0} { incr under }
}
lassign [endpoint_slack min] hold_count hold_worst hold_total
set name ${stage}_${mode}_[string tolower $eco_corner]
set file [open $report_dir/timing_$name.txt w]
foreach {label value} [list \
    "stage" $stage "mode" $mode "corner" $eco_corner \
    "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "hold WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "hold TNS (ps)" [format %.1f $hold_total] \
    "hold under 0" $hold_count \
    "hold under 6 ps" $under \
    "ECO cells" [llength [eco_cells]]] {
    puts $file [format "%-16s %s" $label $value]
}
close $file
puts [read [open $report_dir/timing_$name.txt]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/timing_${name}_hold.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $report_dir/timing_${name}_setup.rpt
