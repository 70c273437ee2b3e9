# Timing ECO at SS on the routed database
source [file join [file dirname [info script]] eco_procs.tcl]

load_eco_timing routed SS $build_dir/routed.spef
estimate_changed_nets $build_dir/routed.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $eco_dont_use
set_thread_count $thread_count
report_eco_timing eco_ss_before SS

# clock network as built
# The tree stays as it is, so that insertion delay and port skew keep their values.
set marked [hold_clock_network]
set snapshot [eco_snapshot]

# slew and capacitance
# The global-route stage repaired slew with a 15% margin, so repair_design runs only when the timer
# reports a pin over the limit. Run without a miss, it buffers nets by its own estimate and costs a whole
# detailed route.
if {[max_slew_violators]} {
    repair_design -slew_margin 0 -cap_margin 0
}
report_eco_timing eco_ss_design SS

# setup
# Vt swaps go first, because an SLVT twin keeps the footprint and pins while every buffer or resize costs
# a detailed route of the whole die. The limit of 200 cells keeps the SLVT share well inside its 25% target.
swap_to_slvt 200 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

# hold at SS
# Repair is called only on a miss, because with no cell to change it stops on EST-0104.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} { repair_hold 0 }
report_eco_timing eco_ss_repaired SS

route_eco_changes $snapshot $report_dir/eco_ss_drc.rpt
release_marked $marked
save_stage eco_ss
