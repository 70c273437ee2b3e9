# Release 1.2's routed database from routed.def, with the locked cells and the spares' dont_touch restored
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

read_physical_views
read_def $build_dir/routed.def
restore_status $build_dir/locked.txt
check_placement
save_stage routed
