# Scan of release 1.2's new registers (sourced by cells.tcl): each goes into the chain of its nearest chained flop, right after
# that flop, with that flop's scan enable. The chains that take them are chosen so that the eight lengths
# stay within one flop of each other.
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

# Chains may grow to the longest length allowed; only as many may reach it as the total leaves room for.
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst [lindex $chains $chain] { dict set chain_of $inst $chain }
}
set inserted 0
foreach inst $new_flops {
    lassign [centre $inst] x y
    set at_most [expr {[llength [lsearch -all -exact [lmap n $lengths {expr {$n >= $most}}] 1]] >= $longer ? $most - 1 : $most}]
    set best ""
    dict for {flop chain} $chain_of {
        if {[lindex $lengths $chain] >= $at_most} continue
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $flop $distance $chain] }
    }
    if {$best eq ""} { error "scan: no chain can take [$inst getName]" }
    lassign $best flop distance chain

    # flop -> inst -> the link that followed flop
    # the first pin of the link on the flop's output: a scan input, a buffer of the link or scan_out
    set out [[$flop findITerm QN] getNet]
    set moved ""
    foreach term [$out getBTerms] { if {[string match scan_out* [$term getName]]} { set moved $term } }
    foreach term [$out getITerms] {
        if {![$term isInputSignal]} continue
        set master [[[$term getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} { set moved $term }
        if {[regexp {^(BUF|HB|INV)} $master] && ![catch {next_link [[[$term getInst] findITerm Y] getNet]}]} {
            set moved $term
        }
    }
    if {$moved eq ""} { error "scan: no link after [$flop getName]" }
    set new_out [[$inst findITerm QN] getNet]
    $moved disconnect
    $moved connect $new_out
    [$inst findITerm SI] connect $out
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    dict set chain_of $inst $chain
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    incr inserted
    puts $record [format "%s into chain %d after %s, %.1f um" [$inst getName] $chain [$flop getName] [expr {$distance / 1000.0}]]
}
puts $record "chains after: [join $lengths {, }]"
close $record
puts [read [open $report_dir/scan.txt]]

