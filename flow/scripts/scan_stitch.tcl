# Scan stitching by location into equal chains
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_2_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]]]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "net [$net getName] has no driver"
}

proc remove_unloaded_tie {net} {
    set terms [$net getITerms]
    if {[llength $terms] == 1 && ![llength [$net getBTerms]]
        && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $terms 0] getInst]
        odb::dbNet_destroy $net
    }
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    return [$term getNet]
}

# scan flops by position
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops" }
set flops [lsort -integer -index 1 $flops]

# Eight strips of equal count from west to east. Each chain climbs the west half of its strip and comes
# back down the east half, so both of its ends lie at the south edge.
set base [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {($length + 1) / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    # scan_in port buffer
    set in_net [port_net "scan_in\[$chain\]"]
    set source_net ""
    foreach load [$in_net getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            set source_net [[[$load getInst] findITerm Y] getNet]
        }
    }
    if {$source_net eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
        set source_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $source_net
        lassign [centre [lindex $order 0 0]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    # chain
    set previous $source_net
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan_out"]
        }
        set previous [$output getNet]
    }

    # scan_out: the port's buffer or tie now takes the chain's last flop
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
        BUF* {
            set input [$inst findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
            remove_unloaded_tie $tie_net
        }
        TIE* {
            $driver disconnect
            odb::dbInst_destroy $inst
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
            lassign [centre [lindex $order end 0]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        default { error "scan_out\[$chain\] is driven by [$inst getName], which is no tie or buffer" }
    }
    puts "scan chain $chain: $length flops"
}
global_connect

save_stage 3_3_scan_stitch
