# Settings and views shared by the stage scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set vt_list [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "RVT"}]
set design rigaudon_vre
# Liberty releases as in the platform's corner lists (the kit also holds a newer SIMPLE FF release).
set liberty_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
file mkdir $report_dir

# floorplan
set utilization 0.52
set aspect 1.4
# The core outline was fixed at RTL freeze from the netlist of a750da5 at 52% and 1.4:1. It never grows.
set core_size {283.122 203.040}
set core_margin 2.16
set site asap7sc7p5t

# macro placement
set bank_master fakeram_256x128
set table_master fakeregfile_64x64
set bank_channel 18.036
set row_gap 10.044
set table_channel 10.044
set table_offset 5.022
set macro_halo 1.08

# pins
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical {M5 M7}

# power grid
set supply_pin_layer M9

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
# The tree and its gates are SLVT, read beside the mapped flavour, to stay under the 350 ps insertion cap.
# Repair after the tree may not use SLVT.
set clock_vt SLVT
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx2_ASAP7_75t_SL
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set clock_pins {clk rclk wclk}
set clock_cluster_size 12
set clock_cluster_diameter 25
set clock_slew_target 52
# Hold repair aims 10 ps past the Liberty windows (50 ps at the macros) to leave room for the few ps that
# flat timing in the top loses inside the block.
set hold_margin 10
set route_hold_margin 15
set route_slew_margin 15
set route_cap_margin 15
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# routing
# M2 is held to half its tracks, because crowded pin access there made the detailed route slow.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 50

# fill
# Decap is left out because it would be placed against finished wires.
# Each flavour needs fillers of its own implant next to its cells.
set fill_cells {}
foreach flavour {R L SL} {
    if {[lsearch [concat $vt_list [list $clock_vt]] [string map {R RVT L LVT SL SLVT} $flavour]] >= 0} {
        lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
    }
}

# scan
set scan_chains 8
set scan_enable_port scan_en
# Synchronizer stages and the divider's enable registers stay out of the chains.
set scan_excluded {u_reset_sync.u_*_sync.* u_clock_divider.*}

proc view_flavours {} {
    global vt_list clock_vt
    return [lsort -unique [concat $vt_list [list $clock_vt]]]
}

proc read_timing_views {{tag SS}} {
    global platform_dir liberty_releases
    source $platform_dir/liberty_suppressions.tcl
    foreach vt [view_flavours] {
        dict for {group release} $liberty_releases {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc read_physical_views {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt [view_flavours] {
        set tag [string map {VT ""} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

proc load_stage {name {tag SS}} {
    global build_dir
    read_timing_views $tag
    read_db $build_dir/$name.odb
}

# The SDC measures the port budgets from the propagated tree once this is set.
proc read_built_sdc {} {
    global func_sdc
    set ::clock_tree_built 1
    read_sdc $func_sdc
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The platform's clock wire estimate is far above M5, where the tree is routed.
    set_wire_rc -clock -layer M5
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Worst setup and hold over the loaded corners, and the cell count, into reports/NAME_summary.txt.
proc report_stage_timing {name} {
    global report_dir
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set summary [open $report_dir/${name}_summary.txt w]
    foreach {label value} [list \
        "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        "setup TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        "hold WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        "hold TNS (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        "standard cells" $cells] {
        puts $summary [format "%-16s %s" $label $value]
    }
    close $summary
    puts "$name: [read [open $report_dir/${name}_summary.txt]]"
}

# Clock latency and skew of both clocks.
proc report_clock_figures {file {corners {slow fast}}} {
    set report [open $file w]
    foreach corner $corners {
        foreach clock {clk axi_clk} {
            set mean [mean_clock_arrival $clock [expr {[llength $corners] > 1 ? $corner : ""}]]
            puts $report [format "%-8s %-8s mean insertion %.1f ps" $clock $corner $mean]
        }
    }
    lassign [clock_pin_slew] worst worst_pin over
    puts $report [format "clock-pin slew %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over \
        $::clock_slew_target]
    close $report
    report_clock_latency >> $file
    report_clock_skew >> $file
    puts [read [open $file]]
}

# clock pins of registers, clock gates and macros
proc clock_sink_pins {} {
    global clock_pins
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] { lappend pins [get_pins -of_objects $cell -filter "name == CLK"] }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        foreach name $clock_pins { lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name] }
    }
    return $pins
}

# worst clock-pin slew and the pins over the target
proc clock_pin_slew {} {
    global clock_slew_target
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [clock_sink_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {$slew > $clock_slew_target} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {![llength $pins]} { error "no clock pins found" }
    return [list $worst $worst_pin $over]
}

# routing and repair
proc set_layer_adjustments {} {
    global layer_adjustments
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Hold repair with the test controls free, so that shift paths are repaired as well.
proc repair_hold {{margin ""}} {
    global hold_margin scan_enable_port
    if {$margin eq ""} { set margin $hold_margin }
    unset_case_analysis [get_ports $scan_enable_port]
    unset_case_analysis [get_ports test_mode]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports $scan_enable_port]
    set_case_analysis 0 [get_ports test_mode]
}

