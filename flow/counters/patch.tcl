# Functional patch of release 1.2 on release 1.1's final database (sourced by cells.tcl): the cones of the
# new and changed registers from the patched synthesis, each new cell at the mean of the pins it connects.
# Clock pins of the new registers and gates are connected by clock.tcl, dead gates swept by place.tcl.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set record [open $report_dir/patch.txt w]

# edit list from the patched synthesis
set names [open $build_dir/start_instances.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { puts $names [$inst getName] }
}
close $names
puts $record [exec python3 [file join [file dirname [info script]] patch_cones.py] $build_dir/synth.v \
    $build_dir/start_instances.txt $build_dir/patch_edits.txt]

# database names escape brackets
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: no pin $pin on [$inst getName]" }
    return $iterm
}

set new_nets {}
set new_cells {}
set tie_count 0

# the net of a reference: new NAME, iterm INST PIN, port NAME, tie0 or tie1
proc resolve {reference} {
    global new_nets new_cells tie_count cell_prefix
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new { return [dict get $new_nets [lindex $reference 1]] }
        iterm {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
            if {$net eq "NULL"} { error "patch: $reference has no net" }
            return $net
        }
        port {
            set term [$block findBTerm [lindex $reference 1]]
            if {$term eq "NULL"} { error "patch: no port [lindex $reference 1]" }

            # An input is read after its input buffer, as the rest of the block reads it.
            set net [$term getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    return [[$inst findITerm Y] getNet]
                }
            }
            return $net
        }
        tie0 - tie1 {
            incr tie_count
            set master [expr {$reference eq "tie0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cell_prefix}tie$tie_count]
            set net [odb::dbNet_create $block ${cell_prefix}tie${tie_count}_net]
            [$tie findITerm [expr {$reference eq "tie0" ? "L" : "H"}]] connect $net
            lappend new_cells $tie
            return $net
        }
    }
    error "patch: unknown reference $reference"
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "patch: no master $name" }
    return $master
}

# edits
set clocks {}
set edits [open $build_dir/patch_edits.txt]
set lines [split [read $edits] \n]
close $edits
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lappend new_cells [odb::dbInst_create $block [master [lindex $words 2]] [lindex $words 1]]
        }
        net {
            dict set new_nets [lindex $words 1] [odb::dbNet_create $block [lindex $words 1]]
        }
        pin {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { set inst [find_inst [lindex $words 1]] }
            [find_iterm $inst [lindex $words 2]] connect [resolve [lrange $words 3 end]]
        }
        flop {
            lappend new_cells [odb::dbInst_create $block [master $scan_flop] [db_name [lindex $words 1]]]
        }
        d {
            set iterm [find_iterm [find_inst [lindex $words 1]] D]
            $iterm disconnect
            $iterm connect [resolve [lrange $words 2 end]]
        }
        icg {
            lappend new_cells [odb::dbInst_create $block [master $clock_gate_master] [db_name [lindex $words 1]]]
        }
        icg_clock - clock {
            lappend clocks $words
        }
        port_out {
            # The port's output buffer takes the new driver. A tie on the port gives way to a new buffer.
            set port [$block findBTerm [lindex $words 1]]
            set port_net [$port getNet]
            set new_net [resolve [lrange $words 2 end]]
            set driver ""
            foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} { error "patch: port [lindex $words 1] has no driver" }
            set inst [$driver getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                $input disconnect
                $input connect $new_net
            } else {
                $driver disconnect
                set buffer [odb::dbInst_create $block [master $port_buffer] ${cell_prefix}[string map {[ _ ] _} [lindex $words 1]]_buffer]
                [$buffer findITerm A] connect $new_net
                [$buffer findITerm Y] connect $port_net
                lappend new_cells $buffer
            }
        }
        default { error "patch: unknown edit $line" }
    }
}

# the clocks for clock.tcl
set file [open $build_dir/patch_clocks.txt w]
foreach clock $clocks { puts $file [join $clock " "] }
close $file

# Each new cell starts at the mean of the pins it connects, repeated so that cones settle between their
# fixed ends, then detailed placement moves only the new cells into free sites.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed {}
foreach cell $new_cells { dict set fixed [$cell getName] 0 }
set points {}
foreach cell $new_cells { dict set points [$cell getName] {} }
for {set round 0} {$round < 20} {incr round} {
    foreach cell $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} continue
                if {[dict exists $points [$inst getName]]} {
                    set point [dict get $points [$inst getName]]
                    if {$point eq ""} continue
                } else {
                    set point [pin_point $other]
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
            foreach term [$net getBTerms] {
                foreach pin [$term getBPins] {
                    set box [$pin getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count} { dict set points [$cell getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach cell $new_cells {
    set point [dict get $points [$cell getName]]
    if {$point eq ""} { error "patch: no connected pin places [$cell getName]" }
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
}
set patch_points $points
close $record

