# Fill on the routed database after the timing ECO
source [file join [file dirname [info script]] settings.tcl]

load_stage eco_final SS
filler_placement $fill_cells
check_placement
global_connect

save_stage final
