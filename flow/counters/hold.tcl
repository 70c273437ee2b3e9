# Hold of release 1.2's new paths at FF before the route: delay cells at the inputs of the endpoints under
# the margin, as release 1.1's hold ECO placed them, without repair_timing
#
# A session from size.def, at FF alone, on 1.1's extracted parasitics with estimates for the new nets.
# Each endpoint under the margin gets an RVT BUFx2 between its net and its pin, placed beside the pin, and
# more go in series where one is not enough. Detailed placement then moves only the new cells.
# Writes hold.def, the new cells (hold_cells.txt) and the nets they change (hold_nets.txt).
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] .. eco eco_settings.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

read_timing_views FF
read_physical_views
read_def $build_dir/size.def
restore_status $build_dir/locked.txt
set block [ord::get_db_block]
set record [open $report_dir/hold.txt w]

read_parasitics $build_dir/start.spef
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
estimate_changed_nets $build_dir/start.spef

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] { dict set before [$net getName] [net_signature $net] }

# The ECO's own endpoints: new cells, the registers whose D the patch changed and every pin on a changed
# net (a scan input after a new flop, for one). Other endpoints keep release 1.1's hold (9.6 ps at FF or
# more after the route) and are left alone.
set own {}
foreach list {new_cells.txt size_cells.txt} {
    set names [open $build_dir/$list]
    foreach name [split [read $names] \n] { if {$name ne ""} { dict set own $name 1 } }
    close $names
}
set edits [open $build_dir/patch_edits.txt]
foreach line [split [read $edits] \n] {
    if {[lindex [split $line " "] 0] eq "d"} { dict set own [string map {[ \\[ ] \\]} [lindex [split $line " "] 1]] 1 }
}
close $edits

set changed_nets {}
set file [open $build_dir/changed_nets.txt]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set changed_nets $name 1 } }
close $file

set master [[ord::get_db] findMaster $eco_cell]
set cells {}
for {set round 1} {$round <= $hold_series_counters} {incr round} {
    set short {}
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $hold_margin_counters] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= $hold_margin_counters} continue
        set pin_name [get_full_name [[$path_end path] pin]]
        set inst_name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
        set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
        if {![dict exists $own [string map {[ \\[ ] \\]} $inst_name]] && ![dict exists $own $inst_name]
            && ![dict exists $changed_nets $net_name]
            && ![dict exists $changed_nets [string map {[ \\[ ] \\]} $net_name]]} continue
        lappend short [list $pin_name $slack]
    }
    puts $record "round $round: [llength $short] endpoints under $hold_margin_counters ps at FF"
    if {![llength $short]} break
    foreach entry $short {
        lassign $entry pin_name slack
        set pin [get_pins $pin_name]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
        if {$inst eq "NULL"} { error "hold: no instance $inst_name" }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set name ${cell_prefix}hold_[llength $cells]
        set cell [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $iterm connect $out
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        puts $record [format "%s before %s, %.1f ps" $name $pin_name $slack]
    }

    # new cells into free sites, every other cell locked
    set status {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} { dict set status $inst [$inst getPlacementStatus] }
    }
    dict for {inst placement} $status { if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED } }
    detailed_placement -max_displacement {20 10}
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    estimate_changed_nets $build_dir/start.spef
}
check_placement

# whatever is left under the margin, and setup through the new cells at FF's estimates
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin_counters] {
    puts $record [format "left %.1f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
}
puts $record [format "hold cells %d, worst hold %.1f ps at FF (estimates)" [llength $cells] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
puts [read [open $report_dir/hold.txt]]

# the new cells and the nets they change
set created [open $build_dir/hold_cells.txt w]
foreach cell $cells { puts $created [$cell getName] }
close $created
set changed [open $build_dir/hold_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    puts $changed $name
}
close $changed
write_def $build_dir/hold.def
