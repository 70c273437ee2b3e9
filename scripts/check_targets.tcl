# Targets that signoff does not measure, on the final database and its extracted SS parasitics
source flow/scripts/settings.tcl

set slvt_limit 0.25
set frozen_core {283.122 203.040}
set target_utilization 0.52
set target_aspect 1.4
set aspect_tolerance 0.02
set insertion_limits {clk 350.0 axi_clk 420.0}

set passed 0
set failed 0
proc verdict {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS: $what"
    } else {
        incr failed
        puts "FAIL: $what"
    }
}

foreach name {CHECK_DB CHECK_SPEF CHECK_SYNTH} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: no file in $name"
        exit 1
    }
}
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/targets"}]
file mkdir $out_dir

read_timing_views SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# faults, each spoiling the input of one check
switch -- $fault {
    "" {}
    slvt {
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            # spares are dont_touch, and odb refuses them a new master
            if {[$master isBlock] || [incr count] % 3 || [$inst isDoNotTouch]} continue
            set other [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RLS]+$} [$master getName] _ASAP7_75t_SL]]
            if {$other ne "NULL"} { $inst swapMaster $other }
        }
    }
    outline {
        set core [$block getCoreArea]
        set grown [odb::Rect]
        $grown init [$core xMin] [$core yMin] [expr {[$core xMax] + 5 * $units}] [$core yMax]
        $block setCoreArea $grown
    }
    insertion {}
    bank {}
    default { puts "FAIL: unknown fault $fault"; exit 1 }
}

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
verdict [expr {$cells > 0 && $slvt <= $slvt_limit * $cells}] \
    [format "SLVT share %.2f %% (%d of %d cells), limit %.0f %%" [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells \
        [expr {100 * $slvt_limit}]]

# outline, aspect and utilization
# The outline was sized from the frozen netlist at 52 %, so that utilization is judged on the synthesized
# cells. The final figure, with the tree, repair and hold buffers, is reported beside it.
proc microns {value} { return [expr {$value / double($::units)}] }
set core [$block getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
lassign $frozen_core frozen_width frozen_height
verdict [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
    [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "aspect %.3f, target %.1f" $aspect $target_aspect]

set final_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set final_area [expr {$final_area + $area}]
    }
}
set synth_area 0.0
set synth_lines [split [read [open $::env(CHECK_SYNTH)]] \n]
set masters {}
foreach line $synth_lines {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+)\s+\S+\s*\(} $line -> name]} { dict incr masters $name }
}
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { puts "FAIL: synthesized cell $name has no LEF"; exit 1 }
    set synth_area [expr {$synth_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$core_width * $core_height}]
set synth_utilization [expr {($synth_area + $macro_area) / $core_area}]
verdict [expr {abs($synth_utilization - $target_utilization) <= 0.01}] \
    [format "utilization of the synthesized netlist %.1f %%, target %.0f %% (final layout %.1f %%)" \
        [expr {100 * $synth_utilization}] [expr {100 * $target_utilization}] \
        [expr {100 * ($final_area + $macro_area) / $core_area}]]

# routed timing
# parasitics ahead of the SDC, whose port reference pin follows them
read_spef $::env(CHECK_SPEF)
read_built_sdc
if {$fault eq "insertion"} { set_clock_latency -source 100 [get_clocks clk] }
if {$fault eq "bank"} { set_clock_uncertainty -setup 300 [get_clocks clk] }
sta::worst_slack_cmd max

# insertion delay at every sink, macros included
proc sink_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}
set sink_file [open $out_dir/clock_sinks.txt w]
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
    dict for {clock time} [sink_arrival $pin] {
        dict lappend latencies $clock $time
        puts $sink_file [format "%-8s %7.1f %s" $clock $time [sta::get_full_name $pin]]
    }
}
close $sink_file
dict for {clock limit} $insertion_limits {
    if {![dict exists $latencies $clock]} {
        verdict 0 "insertion delay of $clock: no sink reached"
        continue
    }
    set times [dict get $latencies $clock]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    set over 0
    foreach time $times { if {$time > $limit} { incr over } }
    verdict [expr {$latest <= $limit}] [format "insertion delay of %s at SS: %d sinks, latest %.1f ps, mean %.1f, earliest %.1f, skew %.1f, %d over %.0f ps" \
        $clock [llength $times] $latest $mean $earliest [expr {$latest - $earliest}] $over $limit]
}

# bank access
# Each of the five edges from the lane address register to the neighbourhood register must meet the
# period at every bank, so that a read takes five edges, inside the limit of seven cycles.
proc worst_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set cell_names {}
foreach cell [get_cells *] { lappend cell_names [get_full_name $cell] $cell }
# Data pins of the cells whose names match, scan and clock pins left out.
proc cell_pins {pattern direction} {
    set found {}
    foreach {name cell} $::cell_names {
        if {![string match $pattern $name]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {/(CLK|clk|SE|SI)$} [get_full_name $pin]]} continue
            if {[sta::pin_direction $pin] eq $direction} { lappend found $pin }
        }
    }
    return $found
}
set bank_file [open $out_dir/bank_access.txt w]
puts $bank_file [format "%-5s %-5s %8s %8s %8s %8s %8s" lane bank B1 B2 B3 B4 B5]
set bank_worst 1e9
for {set lane 0} {$lane < 2} {incr lane} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set channel "u_lane$lane.g_channel\\\[$bank\\\].u_channel."
        set returned {}
        for {set bit [expr {8 * $bank}]} {$bit < 8 * $bank + 8} {incr bit} {
            lappend returned "u_lane$lane.u_crossbar.returned\\\[$bit\\\]*"
        }
        set stages [list \
            [cell_pins "${channel}macro_*" input] \
            [cell_pins "u_lane$lane.u_bank$bank.u_ram" input] \
            [cell_pins "u_lane$lane.u_bank$bank.u_ram" output] \
            [concat {*}[lmap pattern $returned {cell_pins $pattern input}]] \
            [concat {*}[lmap pattern $returned {cell_pins $pattern output}]]]
        set row [list $lane $bank]
        foreach pins $stages {
            if {![llength $pins]} {
                verdict 0 "bank access, lane $lane bank $bank: a stage has no pins"
                lappend row none
                continue
            }
            set slack [worst_slack $pins]
            set bank_worst [expr {min($bank_worst, $slack)}]
            lappend row [format %.1f $slack]
        }
        puts $bank_file [format "%-5s %-5s %8s %8s %8s %8s %8s" {*}$row]
    }
}
close $bank_file
puts [read [open $out_dir/bank_access.txt]]
verdict [expr {$bank_worst >= 0}] [format "bank access: worst stage slack %.1f ps over the 16 banks at SS (5 edges each, limit 7 cycles)" $bank_worst]

puts "targets: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
