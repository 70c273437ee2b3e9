# Route of release 1.2's changed nets alone, every other wire held
#
# A session from hold.def. Each net that the ECO did not change gets its wire's shapes as special wires
# and its own wire detached, so the global and detailed routers see it as fixed metal and route only the
# changed nets (changed_nets.txt). The held wires are then attached again, exactly as they were. With the
# wires in place as ordinary nets, the detailed router's incremental passes stopped on DRT-1231 at pins of
# untouched nets and covered the whole die at about 21 minutes a pass (release 1.1's record). Fill is
# placed after the route, and the result is written as routed.def.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

read_physical_views
read_def $build_dir/hold.def
set block [ord::get_db_block]
set record [open $report_dir/route.txt w]
restore_status $build_dir/locked.txt

set changed {}
foreach list {changed_nets.txt hold_nets.txt} {
    set file [open $build_dir/$list]
    foreach name [split [read $file] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set changed $name $net
    }
    close $file
}

# Held wires on M1, V1 or M2 that reach within the margin of a new cell block its pins: the first route
# (every other wire held) stopped at 43 shorts and spacing markers between new pins and such wires. Those
# nets are routed again with the changed ones.
set margin [um $route_release_margin]
set bins {}
set names [open $build_dir/new_cells.txt]
set new_names [split [read $names] \n]
close $names
foreach list {hold_cells.txt size_cells.txt} {
    set names [open $build_dir/$list]
    lappend new_names {*}[split [read $names] \n]
    close $names
}
foreach name $new_names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "route: no instance $name" }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x1 y1 x2 y2
    for {set x [expr {$x1 / $bin_size}]} {$x <= $x2 / $bin_size} {incr x} {
        for {set y [expr {$y1 / $bin_size}]} {$y <= $y2 / $bin_size} {incr y} { dict lappend bins $x,$y $area }
    }
}

proc near_new_cell {wire} {
    global bins bin_size
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            for {set x [expr {[$shape xMin] / $bin_size}]} {$x <= [$shape xMax] / $bin_size} {incr x} {
                for {set y [expr {[$shape yMin] / $bin_size}]} {$y <= [$shape yMax] / $bin_size} {incr y} {
                    if {![dict exists $bins $x,$y]} continue
                    foreach area [dict get $bins $x,$y] {
                        lassign $area x1 y1 x2 y2
                        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} { return 1 }
                    }
                }
            }
        }
    }
    return 0
}

set released 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[near_new_cell $wire]} {
        dict set changed [$net getName] $net
        incr released
    }
}
puts $record "released $released held nets with M1 or M2 metal within [format %.3f $route_release_margin] um of a new cell"
set changed_file [open $build_dir/routed_nets.txt w]
foreach name [dict keys $changed] { puts $changed_file $name }
close $changed_file

# changed nets lose their wires; every other wired net is held as special metal
set held {}
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                incr shapes
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
            }
        }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
}
puts $record "held nets [dict size $held] as $shapes special shapes; changed nets [dict size $changed]"
flush $record

# global route of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
set_thread_count $thread_count
set start [clock seconds]
global_route -allow_congestion -verbose
puts $record "global route: [expr {[clock seconds] - $start}] s"
dict for {name net} $changed {
    if {![llength [$net getGuides]]} { error "route: no guides for $name" }
}

# detailed route
set start [clock seconds]
detailed_route -droute_end_iter 30 -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set seconds [expr {[clock seconds] - $start}]
set drc_report $report_dir/route_drc.rpt
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : 0}]
set open {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} { lappend open $name }
}
puts $record "detailed route: $seconds s, $markers markers, [llength $open] changed nets without wires"

# Rerouted long nets can break the antenna rule again: repair and route again, up to three rounds, while
# the held wires are still special.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/route_antennas_$round.rpt]
    puts $record "antenna check $round: $violations nets"
    if {!$violations} break
    repair_antennas
    detailed_route -droute_end_iter 30 -output_drc $report_dir/route_drc_antenna.rpt -verbose 1
    set drc_report $report_dir/route_drc_antenna.rpt
    set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : 0}]
    puts $record "antenna repair $round: $markers markers after the route"
}

# the held wires back as they were
dict for {name entry} $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $report_dir/route_antennas.rpt
filler_placement $fill_cells
check_placement
close $record
puts [read [open $report_dir/route.txt]]

# A session from DEF has no global connection rules, and without them the fill kept its supply pins open.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_def $build_dir/routed.def
if {$markers || [llength $open]} { error "route: $markers markers, [llength $open] nets without wires" }
