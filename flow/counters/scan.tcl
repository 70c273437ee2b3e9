# Scan of release 1.2's new registers (sourced by cells.tcl): the new flops are cut into one stretch a chain,
# sized so that the eight lengths stay within one flop of each other, and each stretch goes in after the
# chain's nearest flop. Every new flop takes the scan enable of its nearest chained flop.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

set block [ord::get_db_block]
set record [open $report_dir/scan.txt w]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chain's next scan input after a net, through buffers and inverters: {iterm} of an SI pin or a
# scan_out port's name.
proc next_link {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $net ""] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $net $term]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} { error "scan: [llength $found] scan inputs after [$net getName]" }
    return [lindex $found 0]
}

# the chains: flops in shift order
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        lassign [next_link $net] kind inst
        if {$kind eq "port"} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains $flops
}

# new registers: scan flops with no scan input yet
set new_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend new_flops $inst
    }
}
set lengths [lmap flops $chains {llength $flops}]
set total [expr [join $lengths +] + [llength $new_flops]]
set most [expr {($total + $scan_chains - 1) / $scan_chains}]
set longer [expr {$total % $scan_chains == 0 ? $scan_chains : $total % $scan_chains}]
puts $record "chains before: [join $lengths {, }]; [llength $new_flops] new flops, at most $most a chain"

# Final lengths: the chains that are already longest reach the most, the rest one less.
set order [lsort -integer -decreasing -indices $lengths]
set takes [lrepeat $scan_chains 0]
for {set rank 0} {$rank < $scan_chains} {incr rank} {
    set chain [lindex $order $rank]
    set take [expr {($rank < $longer ? $most : $most - 1) - [lindex $lengths $chain]}]
    if {$take < 0} { error "scan: chain $chain is already longer than [expr {$rank < $longer ? $most : $most - 1}]" }
    lset takes $chain $take
}

# The new flops in one path, each next the nearest of those left, from the westmost. Each chain takes
# its share as one stretch of that path. Inserted one by one after the nearest chained flop, new flops went
# up to 152 um from their neighbours in R10 attempt H, and each such link loaded a flop's functional
# output with a long wire.
set left [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $new_flops]
set path [list [lindex $left 0]]
set left [lrange $left 1 end]
while {[llength $left]} {
    lassign [centre [lindex $path end]] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [centre [lindex $left $index]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
}

# A link longer than scan_link_reach starts with a buffer beside its driver, so that a functional output
# sees only the buffer's input. The buffers were made in place.tcl, before any cell was removed.
proc link {driver_net load_term driver_inst} {
    global scan_buffers scan_cells scan_link_reach record
    lassign [centre $driver_inst] x y
    lassign [centre [$load_term getInst]] load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
    if {$distance <= $scan_link_reach} {
        $load_term connect $driver_net
        return
    }
    set scan_buffers [lassign $scan_buffers buffer]
    if {$buffer eq ""} { error "scan: no link buffer left" }
    lappend scan_cells $buffer
    [$buffer findITerm A] connect $driver_net
    set net [[$buffer findITerm Y] getNet]
    $load_term connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $record [format "  buffer %s beside %s for %.1f um" [$buffer getName] [$driver_inst getName] $distance]
}

# The scan enable of the nearest chained flop whose enable net has taken fewer than scan_enable_share new
# loads, whichever chain it is on.
set enable_loads {}
proc nearest_enable {inst} {
    global chain_of enable_loads scan_enable_share
    lassign [centre $inst] x y
    set candidates {}
    dict for {flop chain} $chain_of {
        lassign [centre $flop] fx fy
        lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set net [[[lindex $candidate 1] findITerm SE] getNet]
        set count [expr {[dict exists $enable_loads $net] ? [dict get $enable_loads $net] : 0}]
        if {$count < $scan_enable_share} {
            dict set enable_loads $net [incr count]
            return $net
        }
    }
    error "scan: no scan enable net for [$inst getName]"
}

set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst [lindex $chains $chain] { dict set chain_of $inst $chain }
}
set enables {}
foreach inst $new_flops { dict set enables $inst [nearest_enable $inst] }

set scan_cells {}
set first 0
set inserted 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set take [lindex $takes $chain]
    if {!$take} continue
    set stretch [lrange $path $first [expr {$first + $take - 1}]]
    incr first $take

    # after the chain's flop nearest the stretch's first flop
    lassign [centre [lindex $stretch 0]] x y
    set best ""
    foreach flop [lindex $chains $chain] {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $flop $distance] }
    }
    lassign $best flop distance
    puts $record [format "chain %d: %d new flops after %s, %.1f um away" $chain $take [$flop getName] [expr {$distance / 1000.0}]]

    # the first pin of the link after flop: a scan input, a buffer of the link or scan_out
    set out [[$flop findITerm QN] getNet]
    set moved ""
    set to_port 0
    foreach term [$out getBTerms] {
        if {[string match scan_out* [$term getName]]} { set moved $term; set to_port 1 }
    }
    foreach term [$out getITerms] {
        if {![$term isInputSignal]} continue
        set master [[[$term getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} { set moved $term }
        if {[regexp {^(BUF|HB|INV)} $master] && ![catch {next_link [[[$term getInst] findITerm Y] getNet]}]} {
            set moved $term
        }
    }
    if {$moved eq ""} { error "scan: no link after [$flop getName]" }
    $moved disconnect

    set driver $flop
    foreach inst $stretch {
        link [[$driver findITerm QN] getNet] [$inst findITerm SI] $driver
        [$inst findITerm SE] connect [dict get $enables $inst]
        puts $record "  [$inst getName]"
        set driver $inst
        incr inserted
    }
    if {$to_port} {
        $moved connect [[$driver findITerm QN] getNet]
    } else {
        link [[$driver findITerm QN] getNet] $moved $driver
    }
    lset lengths $chain [expr {[lindex $lengths $chain] + $take}]
}
if {$inserted != [llength $new_flops]} { error "scan: $inserted of [llength $new_flops] new flops inserted" }

# unused link buffers go; the used ones into free sites with every other cell held
foreach buffer $scan_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_cells $inst] >= 0 || ![$inst isPlaced]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {40 20}
dict for {inst placement} $held { $inst setPlacementStatus $placement }
check_placement
puts $record "chains after: [join $lengths {, }]"
close $record
puts [read [open $report_dir/scan.txt]]

