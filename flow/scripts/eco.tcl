# Timing ECO on the routed database at SS: setup and hold
source [file join [file dirname [info script]] settings.tcl]

load_stage routed SS
read_built_sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_thread_count $thread_count
set block [ord::get_db_block]

extract_routed
report_stage_timing eco_before

# Output pins of the registers that a clock pin clocks, through gates and buffers.
proc clocked_outputs {clock_pin} {
    set outputs {}
    set queue [list [$clock_pin instance]]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set follow [regexp {^(ICG|BUF|INV)} [[$inst liberty_cell] name]]
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver]} continue
            if {!$follow} {
                lappend outputs $pin
                continue
            }
            if {[$pin net] eq "NULL"} continue
            set loads [[$pin net] pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_load] && ![$load is_top_level_port]} { lappend queue [$load instance] }
            }
            $loads finish
        }
        $pins finish
    }
    return $outputs
}

# Late arrival at a pin in ps.
proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

proc worst_output_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# port-input endpoints
# The port budgets count from the mean register arrival, and a clock gate's enable is checked about 100 ps
# before it. Where a path from an input port misses, its capture clock pin is delayed by a few buffers,
# as far as the paths that leave the captured registers allow, keeping 20 ps of their slack, and no
# later than 25 ps after the mean register arrival, which bounds the skew at port registers.
set masters_before [cell_masters]

set_layer_adjustments
global_route -start_incremental
set delay_master BUFx2_ASAP7_75t_R
set margin 5.0
set reserve 20.0
set latest_arrival [expr {[mean_clock_arrival clk] + 25.0}]
set targets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pins [[$path_end path] pins]
    set from_port 0
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
        if {[$pin is_top_level_port]} { set from_port 1 }
    }
    set clock_path [$path_end target_clk_path]
    if {!$from_port || $clock_path eq "NULL"} continue
    set clock_pin [$clock_path pin]
    set name [get_full_name $clock_pin]
    set needed [expr {$margin - [sta::time_sta_ui [$path_end slack]]}]
    if {![dict exists $targets $name] || $needed > [lindex [dict get $targets $name] 1]} {
        dict set targets $name [list $clock_pin $needed]
    }
}
set touched_nets {}
set count 0
dict for {name entry} $targets {
    lassign $entry clock_pin needed
    set allowed [expr {[worst_output_slack [clocked_outputs $clock_pin]] - $reserve}]
    if {$allowed < $needed} {
        puts [format "skew: %s needs %.1f ps, its outputs allow %.1f; left as it is" $name $needed $allowed]
        continue
    }
    set term [sta::sta_to_db_pin $clock_pin]
    lappend touched_nets [$term getNet]
    set added 0
    for {set step 0} {$step < 8} {incr step} {
        lassign [[$term getInst] getLocation] x y
        set buffer_name eco_skew_[incr count]
        insert_buffer -buffer_cell $delay_master -load_pins [list $clock_pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        incr added
        set outputs_slack [expr {[worst_output_slack [clocked_outputs $clock_pin]] - $reserve}]
        set worst_in 1e9
        foreach path_end [find_timing_paths -path_delay max -to [get_pins -of_objects [$clock_pin instance]] \
                -group_path_count 1 -endpoint_path_count 1] {
            set worst_in [expr {min($worst_in, [sta::time_sta_ui [$path_end slack]])}]
        }
        set arrival [late_arrival $clock_pin]
        if {$worst_in >= $margin || $outputs_slack < 0 || $arrival > $latest_arrival} break
    }
    puts [format "skew: %s, %d buffers, slack in %.1f ps, out %.1f ps over the reserve, clock at %.1f ps" \
        $name $added $worst_in $outputs_slack $arrival]
}

# setup repair on the extracted parasitics, for what the skew left
# Sizing only, so that every changed connection sits on a cell whose master changed.
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering

# hold at SS
# The hold stage before routing repaired FF only. At SS the scan inputs' hold windows and the brick
# tables' 50 ps windows are wider against a larger skew, and routing moved both corners a little.
repair_hold

route_changes $masters_before $touched_nets $report_dir/eco_ss_drc.rpt
extract_routed
report_stage_timing eco_ss

save_stage eco_ss
