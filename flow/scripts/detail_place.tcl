# Detailed placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_3_scan_stitch

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage placed
