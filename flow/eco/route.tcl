# Hold ECO, second stage: setup check at SS, then the route of the changed nets
#
# Each cell that cells.tcl added is kept only if the paths through it still meet setup at SS (estimates
# for the new nets, extracted parasitics for the rest). The nets on the kept cells lose their wires and
# guides and are routed globally alone. Every other net keeps its guides, and the detailed router routes
# the whole block again from them (see below). Writes final.odb and reports/eco_route.txt.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

load_eco_timing cells SS $build_dir/start.spef
estimate_changed_nets $build_dir/start.spef

# Freed as in hold_cells.tcl, so that a cell on a scan path has a setup path through it.
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
report_eco_timing route_before SS

set block [ord::get_db_block]
set record [open $report_dir/eco_route.txt w]

# Takes a cell out again: its loads go back to its input net.
proc remove_cell {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# setup through each cell at SS
set removed 0
foreach inst [eco_cells] {
    set name [$inst getName]
    set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} { error "eco route: no setup path through $name/Y" }
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $record [format "setup %s %.1f ps at SS, endpoint %s" $name $slack [get_full_name [[$path_end path] pin]]]
    if {$slack < 0} {
        puts $record "removed $name: setup $slack ps at SS"
        remove_cell $inst
        incr removed
    }
}
if {$removed} { estimate_changed_nets $build_dir/start.spef }
report_eco_timing route_checked SS

# the nets on the ECO's cells
set nets {}
foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} { error "eco route: clock net $name is on an ECO cell" }
}
puts $record "nets on the ECO's cells: [dict size $nets]"

proc count_guided {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] { if {[llength [$net getGuides]]} { incr count } }
    return $count
}
set guided_before [count_guided]

# global route of those nets alone
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    grt::add_net_to_route $net
}
set_layer_adjustments
global_route -allow_congestion -verbose
dict for {name net} $nets {
    if {[llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} { error "eco route: no guides for $name" }
}
set guided_after [count_guided]
puts $record "nets with guides: $guided_before before the global route, $guided_after after"
if {$guided_after < $guided_before} { error "eco route: the global route dropped guides ($guided_before, now $guided_after)" }

# Every wire is taken off and every guide kept, so that the detailed router routes the whole block from the
# guides of the global-route stages, as 1.0's route stage did, with the ECO's nets on guides of their own.
# With wires left in place the router runs its first three iterations in incremental mode, and there it
# stops with DRT-1231 on pins of nets that the ECO did not touch: the first run of this stage stopped so on
# a D pin in its third iteration, after taking the wires off the scan-enable nets had cleared the SE pins
# that stopped the earlier probes (runs/r8_hold_eco.rst, runs/c5_routed_eco.rst). About 2,700 nets, 56 of
# them clock nets, have an M2 pin across a router worker's boundary, where it can happen. Fill is taken out
# for the route and placed again after it, as in 1.0's chain.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts $record "wires taken off: $destroyed nets; guides kept"
remove_fillers

# detailed route, as the flow's route stage runs it
flush $record
set start [clock seconds]
detailed_route -droute_end_iter 30 -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set seconds [expr {[clock seconds] - $start}]
check_antennas
filler_placement $fill_cells
check_placement
set drc_report $report_dir/eco_route_drc.rpt
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : 0}]
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
puts $record "detailed route: $seconds s, $markers markers, [llength $open] nets without wires"
close $record
puts [read [open $report_dir/eco_route.txt]]

global_connect
save_stage final
if {$markers || [llength $open]} { error "eco route: $markers markers, [llength $open] nets without wires" }
