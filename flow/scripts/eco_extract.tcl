# Extracted parasitics of one database (ECO_STAGE) into NAME.spef
source [file join [file dirname [info script]] eco_procs.tcl]

set stage $::env(ECO_STAGE)
read_db $build_dir/$stage.odb
write_extracted_spef $build_dir/$stage.spef
