# Timing of one database (ECO_STAGE) at one corner (FLOW_CORNER) on its extracted parasitics
source [file join [file dirname [info script]] eco_procs.tcl]

set stage $::env(ECO_STAGE)
load_eco_timing $stage $eco_corner $build_dir/$stage.spef

set name ${stage}_[string tolower $eco_corner]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
report_eco_timing $stage $eco_corner
