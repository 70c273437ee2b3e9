# Routed boundary timing of the block at the loaded corner, counted from the clk port's edge at 0, for the
# hold-safe FF view (views.tcl) and its check (view_hold_check.tcl). Each figure comes from the worst path's
# report, read line by line by description, with the SDC's OCV derates on.

# The lines of the report, by description: {delay time} each, in the order they come.
proc arc_report_lines {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -digits 4
    set text [sta::redirect_string_end]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time description]} {
            dict lappend lines $description [list $delay $time]
        }
    }
    if {![dict exists $lines "data arrival time"]} { error "view arcs: no path for report_checks $args" }
    return $lines
}

proc arc_field {lines description index {occurrence 0}} {
    if {![dict exists $lines $description]} { error "view arcs: the path report has no line '$description'" }
    set entries [dict get $lines $description]
    if {$occurrence eq "end"} { set occurrence [expr {[llength $entries] - 1}] }
    if {[llength $entries] <= $occurrence} { error "view arcs: the path report has no line '$description' ($occurrence)" }
    return [lindex $entries $occurrence $index]
}

# Earliest arrival (ps) of a rise or fall at an output port.
proc output_earliest {port rf} {
    set lines [arc_report_lines -${rf}_to [get_ports $port] -path_delay min]
    return [arc_field $lines "data arrival time" 1]
}

# Hold requirement (ps) of a rise or fall at an input port: the capture clock's arrival and the register's
# hold time, less the data delay from the port pin. The driver ahead of the port is not counted, so the
# requirement holds for whatever drives the port.
proc input_hold {port rf} {
    set lines [arc_report_lines -${rf}_from [get_ports $port] -path_delay min]
    set data [expr {[arc_field $lines "data arrival time" 1] - [arc_field $lines "$port (in)" 1]}]
    set capture [arc_field $lines "clock network delay (propagated)" 1 end]
    return [expr {$capture + [arc_field $lines "library hold time" 0] - $data}]
}

# The model's tables that the hold-safe view moves: clock-to-output (rising_edge: cell_rise, cell_fall) and
# input hold (hold_rising: rise_constraint, fall_constraint). One entry a table:
# {line pin type rise|fall index values}, with line the index of its values line in the list of lines.
# Anything but a scalar or a one-line table of one index stops it.
proc model_tables {lines} {
    set tables {}
    set pin ""
    set type ""
    set table ""
    set index {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(\w+\)\s*\{} $line -> name]} {
            set table $name
            set index {}
        } elseif {[regexp {^\s*index_2\(} $line]} {
            error "view arcs: $pin $type $table has two indices, which the hold-safe view does not handle"
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^\s*values\(} $line]} {
            set wanted [expr {($type eq "rising_edge" && $table in {cell_rise cell_fall})
                              || ($type eq "hold_rising" && $table in {rise_constraint fall_constraint})}]
            if {!$wanted} continue
            if {![regexp {^\s*values\("([^"]+)"\);\s*$} $line -> values]} {
                error "view arcs: $pin $type $table has values on more than one line"
            }
            set rf [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
            lappend tables [list $i $pin $type $rf $index [split [string map {" " ""} $values] ,]]
        }
    }
    return $tables
}

# A table's value at load (fF), by linear interpolation on its index, or its only value.
proc table_value {index values load} {
    if {![llength $index]} {
        if {[llength $values] != 1} { error "view arcs: a scalar table with [llength $values] values" }
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} { error "view arcs: table of [llength $index] points" }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set low [expr {$i - 1}]
    set fraction [expr {($load - [lindex $index $low]) / ([lindex $index $i] - [lindex $index $low])}]
    return [expr {[lindex $values $low] + $fraction * ([lindex $values $i] - [lindex $values $low])}]
}

# The routed figure that an arc of the hold-safe view stands for.
proc routed_figure {pin type rf} {
    if {$type eq "rising_edge"} { return [output_earliest $pin $rf] }
    return [input_hold $pin $rf]
}
