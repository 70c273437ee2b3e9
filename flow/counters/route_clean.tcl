# Second round of release 1.2's route: the rerouted net of every marker that the router's DRC check finds
# against a held wire is routed again, with an obstruction over the marker on its layer
#
# The router keeps its spacing rules against the held wires only in part: on R10 attempt I's layout,
# signoff found 441 corner-spacing and end-of-line markers, 438 of them between a rerouted net and a held
# one, where the router had reported none. Routing both nets of each marker again (attempt K) stopped on
# DRT-1231 at a held net's pin, so the held side stays, and the obstruction keeps the rerouted wire away
# from the spot. Reads routed.def, writes clean.def. Not in the make chain: on attempt J's layout this
# round too stopped on DRT-1231 (R10 attempt L).
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

read_physical_views
read_def $build_dir/routed.def
set block [ord::get_db_block]
set record [open $report_dir/route_clean.txt w]
restore_status $build_dir/locked.txt
remove_fillers
set_thread_count $thread_count

set rerouted {}
set file [open $build_dir/routed_nets.txt]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set rerouted $name 1 } }
close $file

# Markers of the whole die, as nets and layers
proc drc_markers {report} {
    set start [clock seconds]
    drt::check_drc -output_file $report
    set markers {}
    set text [read [open $report]]
    foreach chunk [lrange [split [regsub -all {violation type: } $text \x01] \x01] 1 end] {
        set type [string trim [lindex [split $chunk \n] 0]]
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $chunk] { lappend nets $name }
        set box {}
        regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $chunk match x1 y1 x2 y2 layer
        if {[info exists layer]} { set box [list $x1 $y1 $x2 $y2 $layer]; unset layer }
        lappend markers [list $type $nets $box]
    }
    return [list $markers [expr {[clock seconds] - $start}]]
}

lassign [drc_markers $report_dir/route_clean_before.rpt] markers seconds
set changed {}
set counted 0
set obstructions {}
set units [$block getDbUnitsPerMicron]
set keep_out [expr {round($clean_keep_out * $units)}]
foreach marker $markers {
    lassign $marker type nets box
    set touched 0
    foreach name $nets { if {[dict exists $rerouted $name]} { set touched 1 } }
    if {!$touched} continue
    incr counted
    foreach name $nets {
        if {![dict exists $rerouted $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set changed $name $net
    }
    if {![llength $box]} continue
    lassign $box x1 y1 x2 y2 layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || $layer_name eq "M1"} continue
    lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {round($x1 * $units) - $keep_out}] [expr {round($y1 * $units) - $keep_out}] \
        [expr {round($x2 * $units) + $keep_out}] [expr {round($y2 * $units) + $keep_out}]]
}
puts $record "check before: [llength $markers] markers in $seconds s, $counted with a rerouted net, [dict size $changed] rerouted nets to route again, [llength $obstructions] obstructions"
flush $record

# nets to route lose their wires; every other wired net is held as special metal
set held {}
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
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route -allow_congestion -verbose
set start [clock seconds]
detailed_route -droute_end_iter 30 -output_drc $report_dir/route_clean_drc.rpt -verbose 1
set markers_left [regexp -all -line {^\s*violation type} [read [open $report_dir/route_clean_drc.rpt]]]
puts $record "detailed route: [expr {[clock seconds] - $start}] s, $markers_left markers"
set violations [check_antennas -report_file $report_dir/route_clean_antennas.rpt]
puts $record "antenna check: $violations nets"

dict for {name entry} $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

lassign [drc_markers $report_dir/route_clean_after.rpt] markers seconds
set counted 0
foreach marker $markers {
    foreach name [lindex $marker 1] { if {[dict exists $rerouted $name] || [dict exists $changed $name]} { incr counted; break } }
}
puts $record "check after: [llength $markers] markers in $seconds s, $counted with a rerouted net"

filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
close $record
puts [read [open $report_dir/route_clean.txt]]
write_def $build_dir/clean.def
if {$markers_left || $violations} { error "route_clean: $markers_left markers, $violations antenna nets" }
