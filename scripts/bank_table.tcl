# Placement of the voxel banks and brick tables, and routed slack of each bank's five access edges at one
# corner (BANK_CORNER SS for setup, FF for hold)
source flow/scripts/settings.tcl

set corner [expr {[info exists ::env(BANK_CORNER)] ? [string toupper $::env(BANK_CORNER)] : ""}]
if {$corner ni {SS FF}} { error "bank table: BANK_CORNER must be SS or FF, not '$corner'" }
set fault [expr {[info exists ::env(BANK_FAULT)] ? $::env(BANK_FAULT) : ""}]
if {$fault ni {"" uncertainty bank}} { error "bank table: unknown fault $fault" }
set out_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]/bank
file mkdir $out_dir
foreach name [list final.odb final_$corner.spef] {
    if {![file exists $build_dir/$name]} { error "bank table: no $build_dir/$name" }
}
set source_sum [string range [lindex [exec sha256sum $build_dir/final.odb] 0] 0 11]

read_timing_views $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# macros
# A spoilt name stands in for a bank that the database lacks.
set macros {}
for {set lane 0} {$lane < 2} {incr lane} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set name u_lane$lane.u_bank$bank.u_ram
        if {$fault eq "bank" && $lane == 1 && $bank == 7} { set name u_lane1.u_bank8.u_ram }
        lappend macros [list $lane bank$bank $name]
    }
    lappend macros [list $lane table u_lane$lane.u_brick_table.u_ram]
}
foreach entry $macros {
    set inst [$block findInst [lindex $entry 2]]
    if {$inst eq "NULL"} { error "bank table: [lindex $entry 2] not found in final.odb" }
    dict set instances [lindex $entry 2] $inst
}

# crossbar of each lane
for {set lane 0} {$lane < 2} {incr lane} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match u_lane$lane.u_crossbar.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x / $units}]
        set sum_y [expr {$sum_y + $y / $units}]
        incr count
    }
    if {!$count} { error "bank table: no crossbar cells in lane $lane" }
    set crossbar($lane) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# placement
# A macro's pins are all on one vertical edge, and the channel is the gap between that edge and the
# macro that faces it. Distances run from the middle of that edge to the crossbar's centre, in x plus y.
# Both corner sessions write the same file, each through a copy of its own.
set placement [open $out_dir/placement.txt.$corner w]
puts $placement "section placement $source_sum"
foreach entry $macros {
    lassign $entry lane kind name
    set inst [dict get $instances $name]
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $units}]
    set right [expr {[$box xMax] / $units}]
    set bottom [expr {[$box yMin] / $units}]
    set top [expr {[$box yMax] / $units}]
    set pins_x {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} { lappend pins_x [expr {[[$term getBBox] xMin] / $units}] }
    }
    set pin_east [expr {abs([tcl::mathfunc::min {*}$pins_x] - $left) > abs([tcl::mathfunc::max {*}$pins_x] - $right)}]
    set pin_edge [expr {$pin_east ? $right : $left}]
    set facing {}
    foreach other [dict values $instances] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set gap [expr {$pin_east ? ([$other_box xMin] / $units - $right) : ($left - [$other_box xMax] / $units)}]
        if {$gap >= 0 && ($facing eq "" || $gap < [lindex $facing 0])} { set facing [list $gap [$other getName]] }
    }
    if {$facing eq ""} { error "bank table: $name faces no macro across its pin edge" }
    lassign $facing gap neighbour
    set channel [expr {$pin_east ? [list $right [expr {$right + $gap}]] : [list [expr {$left - $gap}] $left]}]
    lassign $crossbar($lane) centre_x centre_y
    set distance [expr {abs($pin_edge - $centre_x) + abs(($bottom + $top) / 2 - $centre_y)}]
    puts $placement [format "%s %s %s %.3f %.3f %s %.3f %.3f %s %.1f %.1f %.1f" $lane $kind $name $left $bottom \
        [$inst getOrient] {*}$channel $neighbour $distance $centre_x $centre_y]
}
close $placement
file rename -force $out_dir/placement.txt.$corner $out_dir/placement.txt

# routed timing
read_spef $build_dir/final_$corner.spef
read_built_sdc
# The fault replaces the SDC's uncertainty by a whole period, which no bank stage can meet.
if {$fault eq "uncertainty"} { set_clock_uncertainty -setup 938 [get_clocks clk]; set_clock_uncertainty -hold 938 [get_clocks clk] }

set cell_names {}
foreach cell [get_cells u_lane*] {
    set name [get_full_name $cell]
    if {[regexp {^u_lane\d\.(g_channel|u_address_gen\.lane_|u_crossbar\.|u_bank\d\.u_ram$)} $name]} {
        lappend cell_names $name $cell
    }
}
# Pins of the cells whose names match: the clock pins (role clock) or the data inputs (role data), scan
# pins left out.
proc cell_pins {patterns role} {
    set found {}
    foreach {name cell} $::cell_names {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
        if {!$hit} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::pin_direction $pin] ne "input"} continue
            set port [lindex [split [get_full_name $pin] /] end]
            if {$port in {SE SI}} continue
            if {($role eq "clock") == ($port in {CLK clk})} { lappend found $pin }
        }
    }
    return $found
}

proc escape {text} { return [string map {[ \\[ ] \\]} $text] }

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set timing [open $out_dir/timing_$corner.txt w]
puts $timing "section timing $corner $delay $source_sum"
for {set lane 0} {$lane < 2} {incr lane} {
    set prefix u_lane$lane
    for {set bank 0} {$bank < 8} {incr bank} {
        set channel [escape "$prefix.g_channel\[$bank\].u_channel."]
        set returned {}
        for {set bit [expr {8 * $bank}]} {$bit < 8 * $bank + 8} {incr bit} {
            lappend returned [escape "$prefix.u_crossbar.returned\[$bit\]*"]
        }
        set ram $prefix.u_bank$bank.u_ram
        set edges [list \
            [list [list $prefix.u_address_gen.lane_*] \
                  [list ${channel}macro_* ${channel}select* ${channel}u_address_gate.*]] \
            [list [list ${channel}macro_* ${channel}select*] \
                  [list $ram ${channel}select_late* ${channel}returning* ${channel}u_select_gate.*]] \
            [list [list $ram] [list ${channel}voxel*]] \
            [list [list ${channel}voxel*] $returned] \
            [list $returned [list $prefix.u_crossbar.neighbourhood*]]]
        set row [list $lane $bank]
        set number 0
        foreach edge $edges {
            incr number
            lassign $edge from to
            set starts [cell_pins $from clock]
            set ends [cell_pins $to data]
            if {![llength $starts] || ![llength $ends]} {
                error "bank table: lane $lane bank $bank edge $number has [llength $starts] start and [llength $ends] end pins"
            }
            set worst {}
            foreach path_end [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [$path_end pin]]]
                }
            }
            if {$worst eq ""} { error "bank table: lane $lane bank $bank edge $number has no timed path at $corner" }
            puts $timing [format "%d %d %d %.1f %s" $lane $bank $number {*}$worst]
        }
    }
}
close $timing
puts "bank table: wrote $out_dir/timing_$corner.txt"
