# Timing ECO on the routed database at SS: slew, capacitance, setup and hold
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
# The global-route stage repaired slew with a 15% margin, so the ECO mends only pins that the timer
# reports over the limit. repair_design also buffers nets that it judges by its own estimate: on R5 it
# added 2 cells where the report had no miss, and with them a whole detailed route.
if {[max_slew_violators]} {
    repair_design -slew_margin 0 -cap_margin 0
}
report_eco_timing eco_ss_design SS

# setup
# Vt swaps come first: a cell's SLVT twin has the same footprint and pins, so the wires stay as routed,
# while every buffer or resize sends the router through the whole die again (over half an hour on R5).
# Two hundred cells keep the SLVT share far inside its 25% target.
swap_to_slvt 200 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

# hold at SS
# Called only on a miss: with no cell changed, the repair stops on EST-0104 (inconsistent parasitics).
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} { repair_hold 0 }
report_eco_timing eco_ss_repaired SS

route_eco_changes $snapshot $report_dir/eco_ss_drc.rpt
release_marked $marked
save_stage eco_ss
