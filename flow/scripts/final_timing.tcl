# Final timing at one corner (FLOW_CORNER ss or ff) on extracted parasitics
source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because a second loaded corner leaks its latency into the divided clock.
set corner [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]]
if {$corner ni {SS FF}} { error "unknown corner $corner" }
load_stage final $corner
set_layer_parasitics

# The SDC picks its port reference pin from the parasitics loaded when it is read, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef
read_built_sdc

set name final_[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
report_clock_figures $report_dir/${name}_clock.txt $corner
report_stage_timing $name

# hand-off views
write_sdc -no_timestamp $build_dir/final.sdc
