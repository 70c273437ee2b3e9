# A database reads back (see cells.tcl)
read_db $::env(CHECK_DB)
puts "read back: [llength [[ord::get_db_block] getInsts]] instances"
