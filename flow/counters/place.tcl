# Placement of release 1.2's new cells (sourced by cells.tcl): dead gates swept, then every new cell moved
# into free sites by detailed placement with all start cells locked
set block [ord::get_db_block]
set record [open $report_dir/place.txt w]
set placed_cells {}
foreach cell [concat $new_cells $spares $clock_cells] { dict set placed_cells $cell 1 }

# Buffers for scan.tcl's long links, two a chain, made before any cell is removed
set scan_buffers {}
for {set index 0} {$index < 2 * $scan_chains} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_link_buffer] ${cell_prefix}scan_$index]
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${cell_prefix}scan_${index}_net]
    $buffer setLocation {*}[[lindex $new_cells 0] getLocation]
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    dict set placed_cells $buffer 1
}

# Dead gates: logic whose outputs reach nothing, swept until none is left. Registers, clock cells, macros
# and the physical cells stay.
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        set name [$master getName]
        if {[string match ${spare_prefix}* [$inst getName]] || [lsearch -exact $scan_buffers $inst] >= 0} continue
        if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]
            || [string match TAPCELL* $name] || [string match clk* [$inst getName]]} continue
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$outputs && !$used} {
            if {[lsearch -exact $new_cells $inst] >= 0} { error "patch: new cell [$inst getName] drives nothing" }
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
}
puts $record "removed [llength $removed] dead cells"
foreach line [lsort $removed] { puts $record "removed $line" }

set status {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_cells $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
}
remove_fillers
dict for {inst placement} $status {
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement -max_displacement {80 40}
foreach inst [$block getInsts] {
    if {[dict exists $status $inst]} { $inst setPlacementStatus [dict get $status $inst] }
}
check_placement

foreach cell $new_cells {
    lassign [dict get $patch_points [$cell getName]] x y
    lassign [$cell getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
    puts $record [format "placed %s %s at %.2f %.2f, %.1f um from its start" [$cell getName] \
        [[$cell getMaster] getName] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] $distance]
}
puts $record "new cells [llength $new_cells], ties $tie_count"
close $record

