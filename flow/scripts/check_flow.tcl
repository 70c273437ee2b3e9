# Constraint, macro and supply check on a placed database (CHECK_DB, CHECK_MODE func or shift)
source [file join [file dirname [info script]] settings.tcl]

set passed 0
set failed 0
proc verdict {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS: $what"
    } else {
        incr failed
        puts "FAIL: $what"
    }
}

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift} || ![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database (CHECK_DB) or unknown mode $mode"
    exit 1
}
read_timing_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set extra [expr {[info exists ::env(CHECK_SDC_EXTRA)] && [file exists $::env(CHECK_SDC_EXTRA)] ? $::env(CHECK_SDC_EXTRA) : ""}]
utl::teeStringBegin
set read_error [catch {
    read_sdc $sdc
    if {$extra ne ""} { read_sdc $extra }
} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
verdict [expr {!$read_error && ![llength $warnings]}] \
    "$mode constraints read without error or unmatched object[expr {$read_error ? ": $message" : ""}][expr {[llength $warnings] ? ": [lrange $warnings 0 4]" : ""}]"

utl::teeStringBegin
set clean [check_setup -verbose]
set log [utl::teeStringEnd]
set findings [regexp -all -inline -line {^Warning: .*$} $log]
verdict [expr {$clean && ![llength $findings]}] "$mode check_setup: no unconstrained endpoint, unclocked register, loop or missing port delay[expr {[llength $findings] ? ": $findings" : ""}]"

# macros
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set notes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend notes "$name unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend notes "$name outside the core"
    }
    set sites [expr {([$box xMin] - [$core xMin]) / (0.054 * $units)}]
    if {[$box xMin] % $grid || [$box yMin] % $grid || abs($sites - round($sites)) > 1e-6} {
        lappend notes "$name off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend notes "$name overlaps [$other getName]"
        }
    }
}
verdict [expr {[llength $macros] && ![llength $notes]}] "[llength $macros] macros inside the core, on grid, without overlap[expr {[llength $notes] ? ": [lrange $notes 0 5]" : ""}]"

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $loose]}] "every supply pin on VDD or VSS[expr {[llength $loose] ? ": [llength $loose] loose, [lrange $loose 0 4]" : ""}]"
foreach net {VDD VSS} {
    utl::teeStringBegin
    set grid_error [catch { check_power_grid -net $net } message]
    set log [utl::teeStringEnd]
    set unconnected [regexp -all -line {^\[WARNING PSM-00(38|39)\]} $log]
    verdict [expr {!$grid_error && !$unconnected}] "check_power_grid $net[expr {$grid_error ? ": $message" : ""}]"
}

puts "check_flow $mode: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
