# Clock tree and setup repair at SS
source [file join [file dirname [info script]] settings.tcl]

# One corner only, because a second loaded corner leaks its latency into the divided clock and the
# hookups below are balanced on measured arrivals. Hold is repaired at FF in the next stage.
load_stage placed SS
read_sdc $func_sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "$gates clock gates moved to $clock_gate_master"

# macro clock pins
# The builder would put the macros on a tree of their own, balanced apart from the registers. Their pins
# are taken off here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $clock_pins} continue
        lappend macro_clocks $term
        $term disconnect
    }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# tree
repair_clock_inverters
# Leaf clusters are held to 12 sinks over 25 um to keep every clock pin under the 60 ps slew limit at TT.
# The builder's dummy loads are left out, because a CKINVDCx6p67 dummy on a branch net pushed its pins
# over the limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
    -dont_use_dummy_load

# The SDC picks its port reference pin from the parasitics loaded when it is read, so they come first.
estimate_parasitics -placement
read_built_sdc
sta::worst_slack_cmd max

# leaf drivers
# A tree buffer whose slowest clock pin is over the slew target becomes the largest clock buffer.
set largest_buffer [[ord::get_db] findMaster $clock_root_buffer]
set upsized 0
foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew_target} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        set master [[$driver getMaster] getName]
        if {$master in $clock_buffers} {
            $driver swapMaster $largest_buffer
            incr upsized
        }
    }
}
estimate_parasitics -placement
puts "$upsized clock buffers upsized for slew"

# leaf splits
# A net still over the target after upsizing has sinks spread too wide. Its farther half gets a copy of
# the driver, fed from the same net as the driver, so that those sinks keep their level in the tree.
set split_nets {}
foreach pin [clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew_target} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ni $split_nets} { lappend split_nets $net }
}
set count 0
foreach net $split_nets {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { lappend sinks $term }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
    lassign [$driver getLocation] driver_x driver_y
    set ranked {}
    foreach term $sinks {
        lassign [[$term getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term $x $y]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set name clock_split_[incr count]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$copy findITerm Y] connect $leaf
    foreach entry $far {
        set term [lindex $entry 1]
        $term disconnect
        $term connect $leaf
    }
    puts "[$net getName]: [llength $far] of [llength $sinks] sinks moved to $name"
}
global_connect
estimate_parasitics -placement

# late arrival at a pin (ps)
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

# Nets of the tree below the clk port, with the sinks they drive. Gated nets are followed but marked.
proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {INV*} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue [list $next $gated] }
            } elseif {[string match {ICG*} $master]} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend queue [list $next 1] }
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        lappend found [list $net $gated $registers]
    }
    return $found
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getLocation] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc driver_arrival {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [late_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
        }
    }
    return 0.0
}

# Removes the buffers left driving nothing, from the net upwards.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} return
            set driver [$term getInst]
        }
        if {$driver eq ""} return
        set input [[$driver findITerm A] getNet]
        puts "removed [$driver getName], which drove only the divider's gate"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set clock_port [$block findBTerm clk]
set root [$clock_port getNet]

# trunk
# The root buffer is moved from the middle of the core to just inside the clk pin, so that the port's
# driver sees a short wire and the buffer drives the trunk down the north row's middle gap.
foreach term [$root getITerms] {
    set root_buffer [$term getInst]
    set pin_box [$clock_port getBBox]
    set core [$block getCoreArea]
    $root_buffer setLocation [expr {[$pin_box xMin] - [[$root_buffer getMaster] getWidth] / 2}] \
        [expr {[$core yMax] - 2 * [[$root_buffer getMaster] getHeight]}]
    puts "root buffer [$root_buffer getName] moved under the clk pin"
}
estimate_parasitics -placement

# divider's gate
# The builder balances the gate and its subtree apart, which left the AXI4-Lite registers far behind the
# core ones. We move the gate to the nearest tree net within 20 ps of the arrival that levels the two.
set divider ""
foreach inst [$block getInsts] {
    if {[string match *u_axi_clock_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set divider $inst
    }
}
if {$divider eq ""} { error "no divider clock gate found" }
set divider_clock [$divider findITerm CLK]
set core_mean [mean_clock_arrival clk]
set axi_mean [mean_clock_arrival axi_clk]
set gate_arrival [late_arrival [get_pins [$divider getName]/CLK]]
set wanted [expr {$core_mean - ($axi_mean - $gate_arrival)}]
puts [format "core mean %.1f ps, AXI4-Lite mean %.1f ps, divider gate at %.1f ps, wanted %.1f ps" \
    $core_mean $axi_mean $gate_arrival $wanted]
lassign [$divider getLocation] gate_x gate_y
set best ""
foreach entry [tree_nets $root] {
    lassign $entry net gated registers
    if {$gated} continue
    set off [expr {abs([driver_arrival $net] - $wanted)}]
    lassign [driver_location $net] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set cost [expr {$off <= 20.0 ? $distance : 1000.0 + $off}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $off $distance] }
}
lassign $best gate_net cost off distance
set old_net [$divider_clock getNet]
if {$gate_net ne $old_net} {
    $divider_clock disconnect
    remove_dead_drivers $old_net
    $divider_clock connect $gate_net
}
puts [format "divider gate on %s, %.1f ps from the wanted arrival, %.1f um away" [$gate_net getName] $off $distance]

# macro hookup
# Each macro clock pin gets its own buffer, fed from the nearest ungated tree net that arrives one buffer
# (25 ps) ahead of the mean register arrival. A pin hung straight on a leaf net was up to 200 ps late.
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set macro_wanted [expr {$core_mean - 25.0}]
set feeds {}
foreach entry [tree_nets $root] {
    lassign $entry net gated registers
    if {$gated} continue
    set off [expr {abs([driver_arrival $net] - $macro_wanted)}]
    if {$off <= 25.0} { lappend feeds [list $net {*}[driver_location $net]] }
}
if {![llength $feeds]} { error "no ungated tree net within 25 ps of $macro_wanted ps" }
set count 0
foreach term $macro_clocks {
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach feed $feeds {
        lassign $feed net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    set name macro_clock_buffer_[incr count]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # detailed placement moves it off the macro to the nearest free site
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $best 0]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $term connect $leaf
    puts [format "%s/%s behind %s on %s, %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
        $name [[lindex $best 0] getName] [expr {[lindex $best 1] / 1000.0}]]
}
global_connect

detailed_placement

# timing after the tree
estimate_parasitics -placement
read_built_sdc
report_clock_figures $report_dir/cts_clock.txt SS
report_stage_timing cts_pre_repair

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing clock_tree

save_stage 4_1_clock_tree
