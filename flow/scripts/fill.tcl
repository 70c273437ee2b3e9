# Fill on the routed database
source [file join [file dirname [info script]] settings.tcl]

load_stage routed SS
filler_placement $fill_cells
check_placement
global_connect

save_stage final
