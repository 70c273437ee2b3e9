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
# Liberty's 320 ps slew limit binds at SS. A 10% margin leaves room for the reroute.
repair_design -slew_margin 10 -cap_margin 10
report_eco_timing eco_ss_design SS

# setup
# Buffer removal is left out, because it would take out hold buffers that this corner does not need.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

# The port path into the copy gate's enable meets its clock about 110 ps before the registers do, and no
# RVT size or buffer closes it. Its cells go to SLVT instead, eight at most, which keeps far inside the
# 25% SLVT target. Repair elsewhere stays off SLVT as the settings ask.
set slvt_limit 8
swap_to_slvt $slvt_limit 5

# hold at SS
repair_hold
report_eco_timing eco_ss_repaired SS

route_eco_changes $snapshot $report_dir/eco_ss_drc.rpt
release_marked $marked
save_stage eco_ss
