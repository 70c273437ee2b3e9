# Settings of release 1.2's functional ECO on release 1.1's final database (sourced after eco_procs.tcl)

set cell_prefix eco12_
set scan_flop SDFHx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# Counter flops lie within this many um of their counter's median place, and are sized up before the
# route: each drives its prefix tree, the read multiplexer and its own next state, and at x1 its output
# slew reached 482 ps at SS on R10 attempt H's routed layout.
set counter_reach 10.0
set counter_flop SDFHx3_ASAP7_75t_R
set counter_setup_margin 80

# SLVT twins of the ECO's own gates on the routed layout: at most this many, until setup at SS has this
# margin (ps).
set counter_vt_limit 200
set counter_vt_margin 5.0

# A scan link longer than this many um gets a buffer beside its driver.
set scan_link_reach 20.0
set scan_link_buffer BUFx4f_ASAP7_75t_R

# Keep-out (um) around each marker of route_clean.tcl, on the marker's layer
set clean_keep_out 0.05

# new loads that one scan enable net of the tree may take
set scan_enable_share 10

# Spares: 48 groups of ten on an 8 x 6 grid, about 1% of the block's cells. Each group has what a
# metal-only fix most often needs: inverters and buffers to repair polarity and drive, NAND2, NOR2, AOI21
# and OAI21 for small logic changes, XOR2 for a parity or compare bit (the library has no MUX2), and a
# scan flop for a state bit.
set spare_prefix spare_
set spare_columns 8
set spare_rows 6
set spare_masters {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# The constraints and parasitics of load_eco_timing, on the database already in the session
proc counters_timing {spef} {
    global func_sdc
    read_parasitics $spef
    set ::clock_tree_built 1
    read_sdc $func_sdc
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef
}

# DEF has no LOCKED status and no dont_touch, so both come back after read_def.
proc restore_status {file} {
    global spare_prefix
    set block [ord::get_db_block]
    set names [open $file]
    foreach name [split [read $names] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        $inst setPlacementStatus LOCKED
    }
    close $names
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

# Held nets with M1 or M2 metal this close to a new cell are routed again (two M2 tracks), binned by 4 um.
set route_release_margin 0.072
set bin_size 16000

# Endpoints under this hold slack at FF on the placed ECO get delay cells: the 6 ps goal, 3 ps that the
# route can move a path, and 2 ps for the estimates of the new nets
set hold_margin_counters 11.0
# Up to five delay cells in series: a new read-data flop's scan input started 32.6 ps short at FF, and
# three cells left it at 3.3 ps (R10, attempt D).
set hold_series_counters 5
