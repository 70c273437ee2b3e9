# Placed timing at the slow corner, area and a picture
source [file join [file dirname [info script]] settings.tcl]

load_stage placed
read_sdc $func_sdc
set_layer_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/worst_hold_paths.rpt

# worst endpoints by register
proc owner {pin} {
    set name [get_full_name $pin]
    return [expr {[regexp {^(.*)/[^/]*$} $name -> instance] ? $instance : $name}]
}

# Bus bits share one key, so that each long RTL path shows once.
proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set start [owner [get_property $path startpoint]]
    set end [owner [get_property $path endpoint]]
    set key [register_of $end]
    if {[dict exists $groups $key]} {
        dict set groups $key count [expr {[dict get $groups $key count] + 1}]
        continue
    }
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [owner $pin] ne $start} {
            incr depth
        }
    }
    dict set groups $key [dict create slack [get_property $path slack] depth $depth start [register_of $start] count 1]
}
set summary [open $report_dir/worst_endpoints.txt w]
puts $summary [format "%-9s %-6s %-6s %-60s %s" slack depth bits endpoint startpoint]
dict for {key info} $groups {
    puts $summary [format "%9.1f %-6d %-6d %-60s %s" [dict get $info slack] [dict get $info depth] \
        [dict get $info count] $key [dict get $info start]]
}
close $summary

# figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set figures [open $report_dir/placed_summary.txt w]
foreach {label value} [list \
    "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "setup TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    "hold WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "standard cells" $cells \
    "cell area (um2)" [format %.1f $cell_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core area (um2)" [format %.1f $core_area] \
    "utilization (%)" [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $figures [format "%-18s %s" $label $value]
}
close $figures
puts [read [open $report_dir/placed_summary.txt]]

# picture
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/placed.png
