# Setup of release 1.2's own cells at SS before the route: sizing and buffering of the new cells alone
#
# A session from cells.def at SS, on 1.1's extracted parasitics with estimates for the new nets. Every cell
# of release 1.1 is dont_touch, so repair_timing may only resize the patch's gates. Buffering stops on the
# first net with a dont_touch load (RSZ-3006) and is skipped, and so is buffer removal, since a cell
# created after another was removed came out with the wrong master's pins (see cells.tcl). Writes size.def.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

read_timing_views SS
read_physical_views
read_def $build_dir/cells.def
restore_status $build_dir/locked.txt
set block [ord::get_db_block]
set record [open $report_dir/size.txt w]

read_parasitics $build_dir/start.spef
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
estimate_changed_nets $build_dir/start.spef

# counter flops up a size, which repair_timing may not do since scan flops are dont_use
set flop_master [[ord::get_db] findMaster $counter_flop]
set flops_sized 0
foreach inst [$block getInsts] {
    if {[string match u_work_counters.* [$inst getName]] && [[$inst getMaster] getName] eq $scan_flop} {
        $inst swapMaster $flop_master
        incr flops_sized
    }
}
if {$flops_sized != 64} { error "size: $flops_sized counter flops of $scan_flop, expected 64" }
estimate_changed_nets $build_dir/start.spef
puts $record [format "setup with %d counter flops at %s %.1f ps at SS (estimates)" $flops_sized $counter_flop \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# new cells may change; registers, clock gates and spares may not
set own {}
set names [open $build_dir/new_cells.txt]
foreach name [split [read $names] \n] { if {$name ne ""} { dict set own $name 1 } }
close $names
set frozen {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $own [$inst getName]] && ![string match SDF* $master] && ![string match ICG* $master]
        && ![string match ${spare_prefix}* [$inst getName]]} continue
    if {[[$inst getMaster] isFiller]} continue
    lappend frozen [get_cells [$inst getName]]
}
set_dont_touch $frozen
puts $record [format "setup before %.1f ps at SS (estimates), %d cells dont_touch" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $frozen]]

# worst setup slack at the counters' own flops
proc counter_setup {} {
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins -hierarchical u_work_counters.*/D] \
        -group_path_count 1 -sort_by_slack] 0]
    return [sta::time_sta_ui [$path_end slack]]
}
puts $record [format "counters' own setup %.1f ps at SS (estimates)" [counter_setup]]

# The margin covers what the estimates miss: on R10 attempt H's routed layout the counters' paths came
# out 70 to 100 ps worse than their placed estimates.
set_dont_use $eco_dont_use
repair_timing -setup -setup_margin $counter_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap
puts $record [format "setup after %.1f ps at SS (estimates), counters' own %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [counter_setup]]

# new cells into free sites, every other cell locked
set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        if {![dict exists $own $name]} { error "size: [$inst getName] of release 1.1 was resized" }
    }
}
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        dict set status $inst [$inst getPlacementStatus]
    }
}
dict for {inst placement} $status { if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED } }
detailed_placement -max_displacement {20 10}
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement
estimate_changed_nets $build_dir/start.spef
puts $record [format "setup placed %.1f ps at SS (estimates), %d cells resized, %d added" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $resized [llength $added]]
close $record
puts [read [open $report_dir/size.txt]]

set file [open $build_dir/size_cells.txt w]
foreach inst $added { puts $file [$inst getName] }
close $file
write_def $build_dir/size.def
