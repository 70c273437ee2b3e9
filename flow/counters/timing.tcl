# Timing of release 1.1's layout (COUNTERS_STAGE=start) or 1.2's (final) in one mode (COUNTERS_MODE) at one
# corner (FLOW_CORNER), on extracted parasitics, into reports/timing_STAGE_MODE_CORNER.txt
#
# In shift mode scan_en and test_mode are 1, and with the gates' SE pins held at 1 the installed timer
# passes no edge through a clock gate, so every gated register would go untimed. A generated clock at each
# of the 261 gate outputs made the session run past 20 minutes, so the shift session holds 1 on the scan
# flops' SE pins instead of on the port: the flops shift, and the gates pass the clock as gates with a free
# enable.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] .. eco eco_settings.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

set stage $::env(COUNTERS_STAGE)
set mode $::env(COUNTERS_MODE)
load_eco_mode $stage $eco_corner $build_dir/$stage.spef $mode

if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
    set_case_analysis 1 $scan_enables
    # test_mode only opens the divider's gate. Held at 1, the gate's enable is constant and the timer
    # traced no source latency to axi_clk at its output (0 ps), which put the AXI4-Lite side 130 ps early.
    unset_case_analysis [get_ports test_mode]
    puts "shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins"
}

# endpoints with hold slack under 6 ps
set under 0
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 6] {
    if {[sta::time_sta_ui [$path_end slack]] < 6.0} { incr under }
}
lassign [endpoint_slack min] hold_count hold_worst hold_total

# Hold from registers alone. In shift mode the scan inputs' budgets are measured from the mean arrival
# that the SDC saw when it was read, with the gated registers still untimed.
set register_hold ""
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -path_delay min -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$register_hold eq "" || $slack < $register_hold} { set register_hold $slack }
}

# latest arrival at the clock pins of each clock's registers (and of the macros, on clk)
# (all_registers -clock clk also returns the registers of axi_clk, which is generated from it)
set latest {clk 0.0 axi_clk 0.0}
set untimed 0
set axi_pins {}
foreach pin [all_registers -clock [get_clocks axi_clk] -clock_pins] { dict set axi_pins [get_full_name $pin] 1 }
set pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] { lappend pins {*}[get_pins -quiet [get_full_name $cell]/clk] }
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { incr untimed; continue }
    set clock [expr {[dict exists $axi_pins [get_full_name $pin]] ? "axi_clk" : "clk"}]
    dict set latest $clock [expr {max([dict get $latest $clock], $arrival)}]
}
foreach pin [clock_sink_pins] {
    if {![string is double -strict [get_property $pin arrival_max_rise]]} { incr untimed }
}

set name ${stage}_${mode}_[string tolower $eco_corner]
set file [open $report_dir/timing_$name.txt w]
foreach {label value} [list \
    "stage" $stage "mode" $mode "corner" $eco_corner \
    "setup WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    "hold WNS (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "hold TNS (ps)" [format %.1f $hold_total] \
    "hold under 0" $hold_count \
    "hold under 6 ps" $under \
    "hold from registers (ps)" [format %.1f $register_hold] \
    "latest clk sink (ps)" [format %.1f [dict get $latest clk]] \
    "latest axi_clk sink (ps)" [format %.1f [dict get $latest axi_clk]] \
    "untimed clock pins" $untimed] {
    puts $file [format "%-26s %s" $label $value]
}
close $file
puts [read [open $report_dir/timing_$name.txt]]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/timing_${name}_hold.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $report_dir/timing_${name}_setup.rpt
