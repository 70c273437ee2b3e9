# Scan chains of a placed database in shift order, and its netlist for simulation
set db_file $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
set chain_count 8

read_db $db_file
set block [ord::get_db_block]

# Scan inputs and scan_out ports reached from a net through buffers and inverters, each as
# {kind name inversions} with kind flop or port.
proc scan_loads {net} {
    set ends {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[string match {scan_out*} [$term getName]]} {
                lappend ends [list port [$term getName] $inversions]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend ends [list flop [$inst getName] $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output $inversions] }
            } elseif {[string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$inversions + 1}]] }
            }
        }
    }
    return $ends
}

# Spare flops (release 1.2) are on no chain by design and are counted apart. Any other scan flop that no
# chain reaches still fails the check below.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}

set summary [open $out_dir/chains.txt w]
set order [open $out_dir/chain_order.txt w]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$term getNet]
    set length 0
    set inversions 0
    set names {}
    while 1 {
        set ends [scan_loads $net]
        if {[llength $ends] != 1} {
            error "chain $chain after $length flops reaches [llength $ends] scan inputs or ports: $ends"
        }
        lassign [lindex $ends 0] kind name path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { error "chain $chain ends at $name" }
            break
        }
        if {[lsearch -exact $names $name] >= 0} { error "chain $chain loops at $name" }
        lappend names $name
        incr length
        # QN inverts once more
        incr inversions
        set net [[[$block findInst $name] findITerm QN] getNet]
        if {$net eq "NULL"} { error "$name has no QN net" }
    }
    puts $summary "chain $chain length $length inversions $inversions"
    puts $order "chain $chain: [join $names { }]"
    puts "scan chain $chain: $length flops, $inversions inversions"
    incr total $length
}
close $summary
close $order
if {$total != $scan_flops} { error "chains hold $total of $scan_flops scan flops" }
puts "scan chains: $total flops in $chain_count chains, $spare_flops spare flops off the chains"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/placed.v
