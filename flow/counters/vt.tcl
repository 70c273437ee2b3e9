# Setup of release 1.2's own gates on the routed layout at SS: SLVT twins on the paths that miss
#
# An SLVT twin keeps the footprint and the pins, so the routed wires stay as they are, while a resize or a
# buffer would cost another route. Only the ECO's own combinational cells are swapped; every cell of
# release 1.1 keeps its master. Reads routed.odb and routed.spef, writes final.odb and reports/vt.txt.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

load_eco_timing routed SS $build_dir/routed.spef
set block [ord::get_db_block]
set record [open $report_dir/vt.txt w]

set own {}
foreach list {new_cells.txt hold_cells.txt} {
    set file [open $build_dir/$list]
    foreach name [split [read $file] \n] { if {$name ne ""} { dict set own $name 1 } }
    close $file
}
puts $record [format "setup before %.1f ps at SS (routed)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# the worst path first, every own gate on it at once, until setup meets the margin
set swapped {}
while {[llength $swapped] < $counter_vt_limit} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $counter_vt_margin} break
    set candidates {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![dict exists $own [$inst getName]] || [[$inst getMaster] isSequential]} continue
        if {![regsub {_R$} $master _SL twin] || [get_lib_cells -quiet */$twin] eq ""} continue
        lappend candidates [list [$pin instance] $twin]
    }
    if {![llength $candidates]} {
        puts $record [format "stopped at %.1f ps: no own gate left to swap on the path to %s" $slack \
            [get_full_name [$path_end pin]]]
        break
    }
    foreach candidate $candidates {
        lassign $candidate inst twin
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        lappend swapped [get_full_name $inst]
        puts $record "[get_full_name $inst] to $twin"
    }
}
puts $record [format "setup after %.1f ps at SS (routed), %d gates swapped" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $swapped]]
close $record
puts [read [open $report_dir/vt.txt]]

save_stage final
