# Settings and procedures of the hold ECO on release 1.0's final database (sourced after eco_procs.tcl)

# The ECO's goal is 6 ps of hold at FF. The route takes every wire off and routes the block again, which in
# R8's first full route cost the write data of lane 1's bank 2 up to 3.4 ps of hold at FF; 2 ps more cover
# the estimates of the new nets before routing, so endpoints under 11 ps get a cell.
set eco_hold_margin 11.0
# RVT BUFx2 gives about 12 ps at FF. The platform bars the xp delay cells, and so does the ECO.
set eco_cell BUFx2_ASAP7_75t_R
set eco_max_series 3
set eco_search_um 6.0
set eco_prefix eco_hold_

# One corner and one mode: the database, its parasitics, then the mode's constraints, as load_eco_timing
# does for func.
proc load_eco_mode {stage corner spef mode} {
    global build_dir func_sdc shift_sdc
    if {$mode ni {func shift}} { error "unknown mode $mode" }
    read_timing_views $corner
    read_db $build_dir/$stage.odb
    read_parasitics $spef
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef
}

# the ECO's cells, without its fill
proc eco_cells {} {
    global eco_prefix
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match ${eco_prefix}* $name] && ![string match ${eco_prefix}fill_* $name]} { lappend cells $inst }
    }
    return $cells
}
