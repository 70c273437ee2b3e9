# Probe: upsizing on the worst paths by replace_cell, then the ECO's own route of the changed cells
# Run from the repository root: FLOW_BUILD=DIR openroad -exit tests/eco/size_route_probe.tcl (DIR holds
# routed.odb and routed.spef, and gets probe_routed.odb).
source flow/scripts/eco_procs.tcl

load_eco_timing routed SS $build_dir/routed.spef
estimate_changed_nets $build_dir/routed.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $eco_dont_use
set_thread_count $thread_count
report_eco_timing probe_before SS
set marked [hold_clock_network]
set snapshot [eco_snapshot]

# next larger drive of the same cell and flavour
proc larger_master {master} {
    if {![regexp {^(.*)x([0-9p]+)(f?)(_ASAP7_75t_R)$} $master -> base size suffix tail]} { return "" }
    set here [string map {p .} $size]
    set best ""
    set best_size 1e9
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_R] {
        set name [get_name $cell]
        if {![regexp "^[string map {( \\( ) \\)} $base]x(\[0-9p\]+)(f?)_ASAP7_75t_R$" $name -> other other_suffix]} continue
        set value [string map {p .} $other]
        if {$value > $here && $value < $best_size && [llength [[[ord::get_db] findMaster $name] getMTerms]] == [llength [[[ord::get_db] findMaster $master] getMTerms]]} {
            set best $name
            set best_size $value
        }
    }
    return $best
}

set resized {}
for {set round 0} {$round < 40} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= 5} break
    set done 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
        if {[lsearch -exact $resized [$inst getName]] >= 0} continue
        set up [larger_master [[$inst getMaster] getName]]
        if {$up eq "" || [get_lib_cells -quiet */$up] eq ""} continue
        replace_cell [$pin instance] [lindex [get_lib_cells */$up] 0]
        lappend resized [$inst getName]
        incr done
        if {$done >= 3} break
    }
    if {!$done} break
}
puts "probe: [llength $resized] cells upsized, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_eco_timing probe_resized SS

set start [clock seconds]
set markers [route_eco_changes $snapshot $report_dir/probe_drc.rpt]
puts "probe: route took [expr {[clock seconds] - $start}] s, $markers markers"
release_marked $marked
save_stage probe_routed
