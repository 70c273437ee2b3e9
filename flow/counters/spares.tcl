# Spare cells for later metal-only fixes (sourced by cells.tcl): groups spread evenly over the core, each
# at its grid point until place.tcl moves it into the nearest free sites. Inputs are tied low by the group's own tie cell, outputs stay open, and
# every spare is dont_touch. Spare flops are on no chain and no clock.
source [file join [file dirname [info script]] .. scripts eco_procs.tcl]
source [file join [file dirname [info script]] counters_settings.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set record [open $report_dir/spares.txt w]

set core [$block getCoreArea]
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]

set spares {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${spare_prefix}${group}_tie]
        set low [odb::dbNet_create $block ${spare_prefix}${group}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        set index 0
        foreach master $spare_masters {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}${group}_[incr index]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend cells $inst
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend spares {*}$cells
        incr group
    }
}

puts $record "spare groups $group, spare cells [llength $spares] with their ties"
close $record
puts "spare groups $group, spare cells [llength $spares]"


