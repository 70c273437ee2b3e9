# Hold ECO, first stage: delay cells at the inputs of the endpoints under the margin at FF
#
# Runs at FF alone on release 1.0's final database (start.odb) and its extracted parasitics (start.spef).
# Each endpoint whose hold slack is under the margin gets a buffer between its net and its input pin, in
# free sites beside the pin: the fill cells there give way, and no other cell moves. Buffers are added in
# rounds, in series where one is not enough, until every such endpoint meets the margin on estimated
# parasitics for the new nets. Writes cells.odb and reports/eco_cells.txt.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

load_eco_timing start FF $build_dir/start.spef
estimate_changed_nets $build_dir/start.spef

# The test controls are freed, as in the flow's hold repair, so that the paths that shift mode times (scan_in
# to the chains' first flops, and flop to flop along the chains) get cells as well.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
report_eco_timing cells_before FF

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_master [[ord::get_db] findMaster $eco_cell]
if {$cell_master eq "NULL"} { error "eco cells: no master $eco_cell" }
set cell_width [$cell_master getWidth]

# hold slack (ps) of every endpoint under the margin, by pin name
proc short_endpoints {margin} {
    set found {}
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= $margin} continue
        set pin [[$path_end path] pin]
        dict set found [get_full_name $pin] $slack
    }
    return $found
}

# Free sites are those of fill cells. Runs of adjacent fill cells of the RVT flavour, by row, each
# {x_low x_high {fill cells}}, within the search window of any target.
proc fill_runs {targets} {
    global eco_search_um dbu
    set reach [expr {round($eco_search_um * $dbu)}]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER*_ASAP7_75t_R $master]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach target $targets {
            lassign $target tx ty
            if {abs($x - $tx) <= $reach && abs($y - $ty) <= $reach} { set near 1; break }
        }
        if {!$near} continue
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set list {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell low high inst
            if {[llength $list] && [lindex $list end 1] == $low} {
                lset list end 1 $high
                lset list end 2 [concat [lindex $list end 2] [list $inst]]
            } else {
                lappend list [list $low $high [list $inst]]
            }
        }
        dict set runs $y $list
    }
    return $runs
}

# The free position nearest to (x, y) for a cell of the given width: {row_y x}, or "" if none.
proc nearest_free {runs x y width} {
    global site_width
    set best ""
    set best_distance 1e18
    dict for {row_y list} $runs {
        foreach run $list {
            lassign $run low high
            if {$high - $low < $width} continue
            # the cell's centre as close to x as the run allows, on the site grid
            set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
            set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row_y $left]
            }
        }
    }
    return $best
}

# Takes the span from the runs and deletes the fill cells that overlap it. Returns their names.
proc take_span {runs_name row_y left width} {
    upvar $runs_name runs
    set right [expr {$left + $width}]
    set removed {}
    set kept {}
    foreach run [dict get $runs $row_y] {
        lassign $run low high cells
        if {$high <= $left || $low >= $right} {
            lappend kept $run
            continue
        }
        set before {}
        set after {}
        foreach inst $cells {
            lassign [$inst getLocation] cx
            set cr [expr {$cx + [[$inst getMaster] getWidth]}]
            if {$cr <= $left} {
                lappend before $inst
            } elseif {$cx >= $right} {
                lappend after $inst
            } else {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        # what remains of the run on each side, trimmed to whole fill cells
        if {[llength $before]} {
            set last [lindex $before end]
            lappend kept [list $low [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}] $before]
        }
        if {[llength $after]} { lappend kept [list [lindex [[lindex $after 0] getLocation] 0] $high $after] }
    }
    dict set runs $row_y $kept
    return $removed
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return $row }
    }
    error "eco cells: no row at y $y"
}

# A buffer between the net and the input pin (an ITerm), placed at {row_y x}.
proc insert_cell {iterm name where} {
    global cell_master
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $cell_master $name]
    if {$inst eq "NULL"} { error "eco cells: could not create $name" }
    set new_net [odb::dbNet_create $block ${name}_y]
    if {$new_net eq "NULL"} { error "eco cells: could not create net ${name}_y" }
    lassign $where row_y x
    $inst setOrient [[row_at $row_y] getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $iterm connect $new_net
    return $inst
}

proc iterm_of {pin_name} {
    set pin [get_pins $pin_name]
    return [sta::sta_to_db_pin $pin]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set log {}
set removed_fill {}
set count 0
for {set round 1} {$round <= $eco_max_series} {incr round} {
    set short [short_endpoints $eco_hold_margin]
    puts "eco cells: round $round, [dict size $short] endpoints under $eco_hold_margin ps"
    if {![dict size $short]} break
    set targets {}
    dict for {pin slack} $short {
        set iterm [iterm_of $pin]
        if {$iterm eq "NULL"} { error "eco cells: endpoint $pin is not a cell pin" }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { error "eco cells: $pin has no shape" }
        lappend targets [list $x $y $pin $slack $iterm]
    }
    set runs [fill_runs $targets]
    foreach target $targets {
        lassign $target x y pin slack iterm
        set where [nearest_free $runs $x $y $cell_width]
        if {$where eq ""} { error "eco cells: no free site within $eco_search_um um of $pin" }
        lappend removed_fill {*}[take_span runs {*}$where $cell_width]
        set name ${eco_prefix}[incr count]
        insert_cell $iterm $name $where
        set distance [expr {(abs([lindex $where 1] + $cell_width / 2 - $x) + abs([lindex $where 0] - $y)) / double($dbu)}]
        lappend log [list $name $pin $round $slack $distance]
    }
    # estimates for the new nets, the extracted parasitics for the rest
    estimate_changed_nets $build_dir/start.spef
}
set short [short_endpoints $eco_hold_margin]
if {[dict size $short]} {
    error "eco cells: [dict size $short] endpoints still under $eco_hold_margin ps after $eco_max_series cells in series"
}

# fill cells only in the sites that the removed ones left free, under names of their own
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
set check [catch {check_placement -verbose} message]
if {$check} { error "eco cells: check_placement failed: $message" }
global_connect

# record: each cell, its endpoint, its round, the slack before it and its distance from the pin
report_eco_timing cells_after FF
set file [open $report_dir/eco_cells.txt w]
puts $file "# cell endpoint round hold_slack_before_ps distance_um (FF, estimates for the new nets)"
foreach entry $log {
    lassign $entry name pin round slack distance
    puts $file [format "%s %s %d %.1f %.2f" $name $pin $round $slack $distance]
}
puts $file "# fill cells removed: [llength $removed_fill]"
foreach name [lsort $removed_fill] { puts $file "fill $name" }
close $file
puts "eco cells: $count cells, [llength $removed_fill] fill cells removed"

save_stage cells
