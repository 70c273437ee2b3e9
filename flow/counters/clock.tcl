# Clock of release 1.2's new registers on the frozen tree (sourced by cells.tcl)
#
# Nothing of the tree is rebuilt, so every new clock cell follows the tree's leaf rule: at most 12 sinks
# within 25 um. The counters' gates are cloned into groups of that size, each hung on the free-running
# tree net whose arrival puts its flops level with the mean register arrival. A new register that shares
# an existing register's clock joins that leaf while the leaf keeps 12 sinks or fewer; otherwise a new
# buffer beside the leaf's buffer, on the same input net, drives it, so that it arrives with the leaf.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

counters_timing $build_dir/start.spef
estimate_changed_nets $build_dir/start.spef
set block [ord::get_db_block]
set record [open $report_dir/clock.txt w]

proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "clock: no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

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

proc driver_of {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}

proc sinks_of {net} {
    set count 0
    foreach term [$net getITerms] { if {![$term isOutputSignal]} { incr count } }
    return $count
}

# Splits cells into groups of at most size, by position: sorted along the wider spread, then cut evenly.
proc split_groups {insts size} {
    set count [expr {([llength $insts] + $size - 1) / $size}]
    set points {}
    foreach inst $insts { lappend points [list $inst {*}[centre $inst]] }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
    set groups {}
    set first 0
    for {set group 0} {$group < $count} {incr group} {
        set length [expr {[llength $points] / $count + ($group < [llength $points] % $count)}]
        lappend groups [lmap p [lrange $points $first [expr {$first + $length - 1}]] {lindex $p 0}]
        incr first $length
    }
    return $groups
}

# free-running nets of the clk tree, by driver, with their driver's arrival and place
proc free_tree_nets {} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            lappend found [list $net [late_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] \
                {*}[centre $inst]]
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[string match BUF* $master]} { lappend queue [[[$term getInst] findITerm Y] getNet] }
        }
    }
    return $found
}

set clocks {}
set file [open $build_dir/patch_clocks.txt]
foreach line [split [read $file] \n] { if {$line ne ""} { lappend clocks [split $line " "] } }
close $file

set core_mean [mean_clock_arrival clk]
set tree [free_tree_nets]
puts $record [format "clk mean register arrival %.1f ps at SS, %d free-running tree nets" $core_mean [llength $tree]]

# delay of an existing counter-sized gate, from its clock pin to its output
set sample_gate [find_inst u_lane0.u_up_gate.u_icg]
set gate_delay [expr {[late_arrival [get_pins [$sample_gate getName]/GCLK]] - [late_arrival [get_pins [$sample_gate getName]/CLK]]}]
puts $record [format "gate delay %.1f ps (u_lane0.u_up_gate)" $gate_delay]

set clock_cells {}

# counters' gates, and the existing gates whose SE hangs on the scan_en tree
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set enable_nets $net 1
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
            lappend queue [[[$term getInst] findITerm Y] getNet]
        }
    }
}
set patch_cells {}
foreach cell $new_cells { dict set patch_cells $cell 1 }
set existing_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $patch_cells $inst]} continue
    if {[dict exists $enable_nets [[$inst findITerm SE] getNet]]} { lappend existing_gates $inst }
}
set gated {}
foreach clock $clocks {
    if {[lindex $clock 0] eq "clock" && [lindex $clock 2] eq "gate"} {
        dict lappend gated [lindex $clock 3] [find_inst [lindex $clock 1]]
    }
}
set gate_master [[ord::get_db] findMaster $clock_gate_master]
dict for {gate_name flops} $gated {
    set gate [find_inst $gate_name]
    set enable [[$gate findITerm ENA] getNet]

    # The test enable of the nearest existing gate. The synthesis ties SE to the scan_en port, and on that
    # unbuffered net the six gates' SE pins saw 402 ps of slew at SS (R10 attempt I).
    lassign [mean_point $flops] x y
    set test ""
    set nearest ""
    foreach other $existing_gates {
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set test [[$other findITerm SE] getNet]
        }
    }
    if {$test eq ""} { error "clock: no existing clock gate for [$gate getName]" }
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $test
    puts $record [format "gate %s takes SE from %s, %.1f um away" [$gate getName] [$test getName] [expr {$nearest / 1000.0}]]

    # A counter's flops stay within counter_reach of their median place, so that no gate of the counter
    # drives a long clock wire. In R10 attempt H one flop, started beside the lanes' flags, sat 50 um from
    # the rest, and its gate's 11 sinks saw 116 ps of clock slew and arrived 72 ps after the other gates'.
    set middle_x [lindex [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]] [expr {[llength $flops] / 2}]]
    set middle_y [lindex [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]] [expr {[llength $flops] / 2}]]
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {(abs($flop_x - $middle_x) + abs($flop_y - $middle_y)) / 1000.0}]
        if {$distance <= $counter_reach} continue
        $flop setLocation $middle_x $middle_y
        puts $record [format "moved %s %.1f um to its counter's median place" [$flop getName] $distance]
    }

    # All gates of one counter hang on one free-running net, the nearest to the counter's flops within
    # 15 ps of the level arrival, so that a counter's own loop sees no skew between gates. With a net a
    # gate, the gates of one counter were 25 ps apart and the loop missed setup (R10, attempt G).
    lassign [mean_point $flops] x y
    set wanted [expr {$core_mean - $gate_delay - 10.0}]
    set best ""
    foreach entry $tree {
        lassign $entry net arrival net_x net_y
        set off [expr {abs($arrival - $wanted)}]
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
        set cost [expr {$off <= 15.0 ? $distance : 1000.0 + $off}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $arrival $distance] }
    }
    lassign $best net cost arrival distance

    set index 0
    foreach group [split_groups $flops $clock_cluster_size] {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            [$clone findITerm ENA] connect $enable
            [$clone findITerm SE] connect $test
        }
        incr index
        lappend clock_cells $clone
        set out [odb::dbNet_create $block "[$clone getName]_gated"]
        $out setSigType CLOCK
        [$clone findITerm GCLK] connect $out
        foreach flop $group { [$flop findITerm CLK] connect $out }
        lassign [mean_point $group] group_x group_y
        $clone setLocation $group_x $group_y
        $clone setPlacementStatus PLACED
        [$clone findITerm CLK] connect $net
        puts $record [format "gate %s: %d flops, on %s (%.1f ps, wanted %.1f), %.1f um from the counter's centre" \
            [$clone getName] [llength $group] [$net getName] $arrival $wanted $distance]
    }
}

# registers on an existing register's clock
set shared {}
foreach clock $clocks {
    if {[lindex $clock 0] eq "clock" && [lindex $clock 2] eq "like"} {
        set net [[[find_inst [lindex $clock 3]] findITerm CLK] getNet]
        dict lappend shared [$net getName] [find_inst [lindex $clock 1]]
    }
}
dict for {net_name flops} $shared {
    set leaf [$block findNet $net_name]
    if {[sinks_of $leaf] + [llength $flops] <= $clock_cluster_size} {
        foreach flop $flops { [$flop findITerm CLK] connect $leaf }
        puts $record "[llength $flops] flops on $net_name, now [sinks_of $leaf] sinks"
        continue
    }
    set leaf_buffer [[driver_of $leaf] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    foreach group [split_groups $flops $clock_cluster_size] {
        set name ${cell_prefix}clock_[llength $clock_cells]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
        [$buffer findITerm A] connect $feed
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        foreach flop $group { [$flop findITerm CLK] connect $out }
        lassign [mean_point $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend clock_cells $buffer
        puts $record "buffer $name beside [$leaf_buffer getName] on [$feed getName]: [llength $group] flops"
    }
}

# every new register has a clock
foreach clock $clocks {
    if {[lindex $clock 0] ne "clock"} continue
    if {[[[find_inst [lindex $clock 1]] findITerm CLK] getNet] eq "NULL"} { error "clock: [lindex $clock 1] has no clock" }
}

# arrivals at the new sinks, with every new cell still at its starting point
estimate_changed_nets $build_dir/start.spef
sta::worst_slack_cmd max
set latest 0.0
foreach clock $clocks {
    if {[lindex $clock 0] ne "clock"} continue
    set arrival [late_arrival [get_pins [[find_inst [lindex $clock 1]] getName]/CLK]]
    set latest [expr {max($latest, $arrival)}]
    puts $record [format "arrival %s %.1f ps" [lindex $clock 1] $arrival]
}
puts $record [format "latest new sink %.1f ps at SS (estimates), clk mean %.1f ps" $latest $core_mean]
close $record
puts [read [open $report_dir/clock.txt]]

