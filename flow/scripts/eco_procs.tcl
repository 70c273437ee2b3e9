# Procedures shared by the ECO stages
source [file join [file dirname [info script]] settings.tcl]

set eco_corner [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]]
if {$eco_corner ni {SS FF TT}} { error "unknown corner $eco_corner" }

# Cut resistance in ohms, as the platform's set_layer_rc -via gives it. The technology LEF has none, and
# extract_parasitics reads it from the technology layers.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Repair may not resize registers or clock gates, since that moves their clock pins.
set eco_dont_use [concat $repair_dont_use {*DFF* SDF* DHL* DLL* ICG*}]

# Extraction drops the router's patches from the database in memory, so it runs in a session that writes
# no database.
proc write_extracted_spef {file} {
    global platform_dir via_resistance
    dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file.tmp
    file rename -force $file.tmp $file
}

proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}

# One corner, its parasitics, then the constraints. The SDC picks the reference register of its port
# budgets from the arrivals it sees when it is read, so the parasitics must be there first. They are read
# a second time because the timer keeps the reduced load models that the SDC's arrival query built.
proc load_eco_timing {stage corner spef} {
    global build_dir func_sdc
    read_timing_views $corner
    read_db $build_dir/$stage.odb
    read_parasitics $spef
    set ::clock_tree_built 1
    read_sdc $func_sdc
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef
}

# Estimates for the nets that a repair creates or changes, extracted parasitics for the rest. The SPEF is
# read last so that it overrides every net it has.
proc estimate_changed_nets {spef} {
    set_layer_parasitics
    estimate_parasitics -placement
    read_parasitics $spef
}

# Swaps combinational cells of the worst setup path to their SLVT twins, one path at a time, until setup
# meets the margin (ps) or limit cells have been swapped. Returns the swapped cells.
proc swap_to_slvt {limit margin} {
    set swapped {}
    while {[llength $swapped] < $limit} {
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} break
        set candidates {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || ![$pin is_driver]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || ![regsub {_R$} $master _SL twin]} continue
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            lappend candidates [list [$pin instance] $twin]
        }
        if {![llength $candidates]} break
        foreach candidate [lrange [lreverse $candidates] 0 [expr {$limit - [llength $swapped] - 1}]] {
            lassign $candidate inst twin
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            lappend swapped [get_full_name $inst]
        }
    }
    puts "slvt swap: [llength $swapped] cells ([join $swapped {, }]), setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    return $swapped
}

# Violating endpoints, their worst and total slack (ps).
proc endpoint_slack {side} {
    set count 0
    set total 0.0
    set worst 0.0
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        incr count
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    return [list $count $worst $total]
}

proc max_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    return [llength [lsearch -all [split $text \n] *VIOLATED*]]
}

# Slack and slew figures of one corner into reports/NAME_CORNER.txt and the log.
proc report_eco_timing {name corner} {
    global report_dir
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    lassign [endpoint_slack max] setup_count setup_worst setup_total
    lassign [endpoint_slack min] hold_count hold_worst hold_total
    set lines [list \
        "corner" $corner \
        "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        "setup TNS (ps)" [format %.1f $setup_total] \
        "setup endpoints" $setup_count \
        "hold WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        "hold TNS (ps)" [format %.1f $hold_total] \
        "hold endpoints" $hold_count \
        "max slew pins" [max_slew_violators] \
        "standard cells" $cells]
    set file $report_dir/${name}_[string tolower $corner].txt
    set summary [open $file w]
    foreach {label value} $lines { puts $summary [format "%-16s %s" $label $value] }
    close $summary
    puts "$name $corner:"
    puts [read [open $file]]
}

# Marks the clock nets and their buffers dont_touch and returns them. Registers and clock gates stay free
# because a dont_touch load stops buffering of its net (RSZ-3006), and set_dont_use keeps them from being
# resized. The marks are database flags and must be released (release_marked) before the database is written.
proc hold_clock_network {} {
    set marked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend marked $net
        foreach term [$net getITerms] {
            if {![[[$term getInst] getMaster] isSequential]} { lappend marked [$term getInst] }
        }
    }
    set marked [lsort -unique $marked]
    foreach object $marked { $object setDoNotTouch 1 }
    return $marked
}

proc release_marked {marked} {
    foreach object $marked { $object setDoNotTouch 0 }
}

# Masters of the cells and pins of the signal nets, to find what an ECO changed.
proc eco_snapshot {} {
    set masters {}
    set connections {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set connections [$net getName] [net_pins $net]
    }
    return [list $masters $connections]
}

proc net_pins {net} {
    set pins [lmap term [$net getITerms] { $term getName }]
    return [lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]]
}

# New and resized cells since the snapshot. A swap to another Vt flavour of the same cell keeps its
# footprint and pins, so it needs no placement or routing and is left out.
proc changed_cells {snapshot} {
    set masters [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            lappend changed $inst
        } elseif {[dict get $masters $name] ne $master
                  && [regsub {_(R|L|SL)$} [dict get $masters $name] {}] ne [regsub {_(R|L|SL)$} $master {}]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Places the new and resized cells with every other cell locked, then routes the nets whose pins changed
# on their own. The incremental global route is avoided because on the routed database it stopped with
# GRT-0116 and, allowed to go on, left over a million markers.
proc route_eco_changes {snapshot drc_report} {
    global layer_adjustments
    set block [ord::get_db_block]
    set changed [changed_cells $snapshot]

    # placement of the changed cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # nets on the changed cells, and nets whose pins changed
    set connections [lindex $snapshot 1]
    set nets {}
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    dict for {name net} $nets {
        if {[$net getSigType] ne "CLOCK"} continue
        set before [expr {[dict exists $connections $name] ? [dict get $connections $name] : "none"}]
        error "eco route: clock net $name changed, pins $before before, [net_pins $net] now"
    }
    puts "eco route: [llength $changed] cells added or resized, [dict size $nets] nets to route"
    if {![dict size $nets]} { return 0 }

    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        grt::add_net_to_route $net
    }

    # global route of those nets alone
    dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -allow_congestion -verbose
    set unguided {}
    dict for {name net} $nets {
        if {[llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} { lappend unguided $name }
    }
    if {[llength $unguided]} { error "eco route: no guides for [join $unguided {, }]" }

    # Every other net keeps its wires and loses its guides, so that track assignment sees only the nets
    # to route. Note that the first iteration still covers every tile of the die and grew past 6 GB here.
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]]} { $net clearGuides }
    }
    # The router can stop in pin access with DRT-1231 on a pin of a net that was not touched, whose own
    # wires leave no access point. That net loses its wires too, and the route is run again.
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$round >= 6 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
            error "eco route: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco route: DRT-1231 names $inst_name, which is not in the block" }
        set net [[$inst findITerm $pin_name] getNet]
        puts "eco route: round $round stopped at $inst_name/$pin_name, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        dict set nets [$net getName] $net
        grt::add_net_to_route $net
        global_route -allow_congestion -verbose
        if {[llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} { error "eco route: no guides for [$net getName]" }
    }

    set markers [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [open $drc_report]]] : 0}]
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    puts "eco route: $markers DRC markers, [llength $open] nets without wires"
    if {[llength $open]} { error "eco route: nets without wires: [join [lrange $open 0 9] {, }]" }
    return $markers
}
