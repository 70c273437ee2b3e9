# Pins, supply pins, clock insertion and port registers of the final layout at one corner (HANDOFF_CORNER),
# as the integration notes give them
source flow/scripts/settings.tcl

set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? [string toupper $::env(HANDOFF_CORNER)] : ""}]
if {$corner ni {SS FF}} { error "figures: HANDOFF_CORNER must be ss or ff, not '$corner'" }
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
foreach name [list final.odb final_$corner.spef] {
    if {![file exists $build_dir/$name]} { error "figures: no $build_dir/$name" }
}
file mkdir $handoff_dir
set report [open $handoff_dir/figures_[string tolower $corner].txt w]
proc say {text} { puts $::report $text }

read_timing_views $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]
say "figures of final.odb [string range [lindex [exec sha256sum $build_dir/final.odb] 0] 0 11] at $corner"

# pins by group and side
set groups {
    clk clk rst_n rst_n axi_rst_n axi_rst_n axi_clock_enable axi_clock_enable load load_* setup setup_*
    result result_* axi s_axi_* test {scan_en test_mode} scan_in scan_in* scan_out scan_out*
}
set pin_side {}
say [format "%-18s %5s %-6s %-8s %s" group ports side layers "from, to along the edge (um)"]
foreach {group patterns} $groups {
    set found {}
    foreach term [$block getBTerms] {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern [$term getName]]} { set hit 1 } }
        if {!$hit} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
                set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
                set side [lindex [lsort -real -index 0 [list [list $x west] [list [expr {$die_width - $x}] east] \
                    [list $y south] [list [expr {$die_height - $y}] north]]] 0 1]
                set along [expr {$side in {west east} ? $y : $x}]
                lappend found [list [$term getName] $side [[$box getTechLayer] getName] $along]
                dict set pin_side [$term getName] [list $x $y]
            }
        }
    }
    if {![llength $found]} { error "figures: no pin in group $group" }
    set sides [lsort -unique [lmap item $found { lindex $item 1 }]]
    set layers [lsort -unique [lmap item $found { lindex $item 2 }]]
    set positions [lmap item $found { lindex $item 3 }]
    say [format "%-18s %5d %-6s %-8s %.1f, %.1f" $group [llength [lsort -unique [lmap item $found { lindex $item 0 }]]] \
        [join $sides /] [join $layers /] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# supply pins
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "figures: no supply pin $name" }
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box getDX] / $units}] [expr {[$box getDY] / $units}] \
                [expr {[$box xMin] / $units}]]
        }
    }
    set lefts [lsort -real [lmap shape $shapes { lindex $shape 3 }]]
    set pitch [expr {[llength $lefts] > 1 ? ([lindex $lefts 1] - [lindex $lefts 0]) : 0}]
    say [format "supply %s: %d shapes on %s, %.3f x %.3f um, pitch %.1f um" $name [llength $shapes] \
        [join [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] /] {*}[lrange [lindex $shapes 0] 1 2] $pitch]
}

# The sign-off constraints as they stand, with the SoC's BUFx4 driving clk.
read_spef $build_dir/final_$corner.spef
read_built_sdc
sta::worst_slack_cmd max

# clock insertion at every sink, macros included
proc late_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    dict for {clock time} [late_arrivals $pin] {
        dict lappend arrivals $clock $time
        dict set sink_arrival [sta::get_full_name $pin] $time
    }
}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    say [format "clk at %s: %.1f ps, the BUFx4 drive and the wire from the pin" [get_full_name $pin] \
        [dict get [late_arrivals $pin] clk]]
}
foreach clock {clk axi_clk} {
    if {![dict exists $arrivals $clock]} { error "figures: $clock reaches no sink" }
    set times [dict get $arrivals $clock]
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "insertion of %s at %s: %d sinks, mean %.1f ps, latest %.1f, earliest %.1f" $clock $corner \
        [llength $times] $mean($clock) [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
}
foreach clock {clk axi_clk} {
    set budget_mean($clock) [mean_clock_arrival $clock]
    say [format "mean arrival that the %s budgets count from: %.1f ps" $clock $budget_mean($clock)]
}

# port registers
# Distance from the pin, and the clock midway between early and late arrival against the mean that the
# budgets count from. Clock gates are left out.
set register_groups {
    load_data load_data* load_valid load_valid load_ready load_ready
    setup_data {setup_data* setup_last} setup_valid setup_valid setup_ready setup_ready
    result_data {result_data* result_last} result_valid result_valid result_ready result_ready
    s_axi s_axi_* axi_clock_enable axi_clock_enable scan_in scan_in* scan_out scan_out*
}
say [format "%-16s %5s %9s %20s %26s" ports count registers "pin to register (um)" "clock against the mean (ps)"]
foreach {group patterns} $register_groups {
    set clock [expr {$group eq "s_axi" ? "axi_clk" : "clk"}]
    set distances {}
    set offsets {}
    set registers {}
    set ports [get_ports $patterns]
    foreach port $ports {
        lassign [dict get $pin_side [get_full_name $port]] pin_x pin_y
        if {[sta::port_direction $port] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            set cell [get_cells -of_objects $end]
            set master [get_property $cell ref_name]
            if {![string match *ASAP7* $master] || [string match ICG* $master]} continue
            set clock_pin [lindex [get_pins -of_objects $cell -filter "name == CLK"] 0]
            if {$clock_pin eq "" || [dict exists $registers [get_full_name $cell]]} continue
            set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
            if {![dict exists $arrival $clock]} continue
            dict set registers [get_full_name $cell] 1
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            lappend distances [expr {abs($x / $units - $pin_x) + abs($y / $units - $pin_y)}]
            lappend offsets [expr {[sta::time_sta_ui [lindex [dict get $arrival $clock] 1]] - $budget_mean($clock)}]
        }
    }
    if {![llength $distances]} { error "figures: no register at the $group ports" }
    say [format "%-16s %5d %9d %9.1f to %6.1f %14.1f to %6.1f" $group [llength $ports] [dict size $registers] \
        [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $report
puts [read [open $handoff_dir/figures_[string tolower $corner].txt]]
