# Clock tree and setup repair at both corners
source [file join [file dirname [info script]] settings.tcl]

load_stage_corners placed
read_sdc $func_sdc
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# macro clock pins
# The tree builder would put the macros on a tree of their own, balanced apart from the registers. Their
# pins are taken off here and hung on the nearest net that feeds clock gates once the tree is built, which
# is usually the one that feeds the gates of their own channel registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $clock_pins} continue
        lappend macro_clocks [list $term [[$term getNet] getName]]
        $term disconnect
    }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# tree
repair_clock_inverters
# The gates' subtrees are not balanced with delay chains, because the builder hung 480 ps of them ahead
# of the divider's gate and left the AXI4-Lite registers 600 ps after the core ones.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# Each net of the tree that reaches clock gates, with the location of its driver.
proc gate_feeds {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {INV*} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[string match {ICG*} $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lassign [[$term getInst] getLocation] x y
                    lappend leaves [list $net $x $y]
                }
            }
        }
    }
    return $leaves
}

# macro hookup
set hooked {}
foreach entry $macro_clocks {
    lassign $entry term root_name
    set leaves [gate_feeds [$block findNet $root_name]]
    if {![llength $leaves]} { error "no clock gate on the tree of $root_name" }
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $term connect [lindex $best 0]
    lappend hooked [format "%s/%s on %s, %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
        [[lindex $best 0] getName] [expr {[lindex $best 1] / 1000.0}]]
}
puts [join $hooked \n]

detailed_placement

# timing after the tree
read_built_sdc
estimate_parasitics -placement
report_clock_figures $report_dir/cts_clock.txt
report_stage_timing cts_pre_repair

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing clock_tree

save_stage 4_1_clock_tree
