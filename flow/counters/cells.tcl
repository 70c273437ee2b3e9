# Release 1.2's cells in one session: the patch, the spares, the clock of the new registers, their placement
# and their scan. The session ends with cells.def, the nets that the route must make (changed_nets.txt) and
# the cells that were locked (locked.txt).
#
# Every cell is created before any is removed. Cells created after others had been removed (the sweep of
# dead gates, or fill taken out for placement) came out with another master's pins: the DEF listed a scan
# flop's pins as A, B and Y, and read_db stopped on such a database (an MTerm index out of range).
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]
load_stage start
set block [ord::get_db_block]

# connections of every net of release 1.1
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set before [$net getName] [net_signature $net] }
}


foreach step {patch spares clock place scan} {
    source [file join [file dirname [info script]] $step.tcl]
}

# nets that are new or connect other pins
set block [ord::get_db_block]
set changed [open $build_dir/changed_nets.txt w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[llength [net_pins $net]] < 2} continue
    puts $changed $name
    incr count
}
close $changed
puts "changed nets: $count"

set created [open $build_dir/new_cells.txt w]
foreach inst [concat $new_cells $spares $clock_cells $scan_cells] { puts $created [$inst getName] }
close $created

set locked [open $build_dir/locked.txt w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { puts $locked [$inst getName] }
}
close $locked
# dont_touch last, since global_connect skips such cells
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
write_def $build_dir/cells.def
