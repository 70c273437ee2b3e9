# Hold ECO at FF on the routed database
source [file join [file dirname [info script]] eco_procs.tcl]

# FF alone, because a second loaded corner leaks its latency into the divided clock.
load_eco_timing eco_ss FF $build_dir/eco_ss.spef
estimate_changed_nets $build_dir/eco_ss.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $eco_dont_use
set_thread_count $thread_count
report_eco_timing eco_ff_before FF

# Delay goes on data nets only: the clock nets and the tree's buffers stay as built.
set marked [hold_clock_network]
set snapshot [eco_snapshot]

# Repair runs only on a real miss, because the global-route stage leaves 15 ps of hold margin and every
# detailed route here covers the whole die. With no cell to change it would stop on EST-0104.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} { repair_hold 0 }
report_eco_timing eco_ff_repaired FF

route_eco_changes $snapshot $report_dir/eco_final_drc.rpt
release_marked $marked

save_stage eco_final
