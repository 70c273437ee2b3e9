# A few arcs of the Liberty timing model beside the block's own routed timing at one corner (HANDOFF_CORNER)
source flow/scripts/settings.tcl

set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? [string toupper $::env(HANDOFF_CORNER)] : ""}]
if {$corner ni {SS FF}} { error "compare: HANDOFF_CORNER must be ss or ff, not '$corner'" }
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
set view [string tolower $corner]
set model_file $handoff_dir/views/${design}_$view.lib
set model_sdc $handoff_dir/func_model_$view.sdc
foreach file [list $model_file $model_sdc $build_dir/final.odb $build_dir/final_$corner.spef] {
    if {![file exists $file]} { error "compare: no $file" }
}
set input_port {load_data[121]}
set output_ports {{result_data[39]} axi_clock_enable}
set load 5.0

# model
set model [read [open $model_file]]
proc model_pin {pin} {
    set start [string first "pin(\"$pin\")" $::model]
    if {$start < 0} { error "compare: pin $pin not in the model" }
    set end [string first "pin(" $::model [expr {$start + 1}]]
    return [string range $::model $start [expr {$end < 0 ? "end" : $end - 1}]]
}

# The worst of the rise and fall values of the pin's arc of this type, at the load for a table.
proc model_arc {pin type} {
    set found {}
    foreach group [lrange [split [string map {timing() \x01} [model_pin $pin]] \x01] 1 end] {
        if {![regexp {related_pin : "clk"} $group] || ![regexp "timing_type : $type;" $group]} continue
        set tables {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)}
        foreach {all index values} [regexp -all -inline $tables $group] {
            set values [split [string map {" " ""} $values] ,]
            if {$index eq ""} {
                lappend found [lindex $values 0]
                continue
            }
            set index [split [string map {" " ""} $index] ,]
            for {set i 1} {$i < [llength $index] && [lindex $index $i] < $::load} {incr i} {}
            set low [expr {$i - 1}]
            set fraction [expr {($::load - [lindex $index $low]) / ([lindex $index $i] - [lindex $index $low])}]
            lappend found [expr {[lindex $values $low] + $fraction * ([lindex $values $i] - [lindex $values $low])}]
        }
    }
    if {[llength $found] != 2} { error "compare: $pin has [llength $found] values for $type, expected rise and fall" }
    return [tcl::mathfunc::max {*}$found]
}

# routed timing
read_timing_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# The lines of the worst path's report, by description: {delay time} each, in the order they come.
proc report_lines {args} {
    set file $::handoff_dir/compare_path_$::view.rpt
    report_checks {*}$args -format full -digits 4 > $file
    set lines {}
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time description]} {
            dict lappend lines $description [list $delay $time]
        }
    }
    return $lines
}

proc field {lines description index {occurrence 0}} {
    if {![dict exists $lines $description] || [llength [dict get $lines $description]] <= $occurrence} {
        error "compare: the path report has no line '$description'"
    }
    return [lindex [dict get $lines $description] $occurrence $index]
}

# Setup and hold at an input as the model states them, the data delay from the port against the capture
# clock's latency.
proc input_check {port delay} {
    set lines [report_lines -from [get_ports $port] -path_delay $delay]
    set data [expr {[field $lines "data arrival time" 1] - [field $lines "input external delay" 1]}]
    set capture [field $lines "clock network delay (propagated)" 0 1]
    if {$delay eq "max"} {
        return [expr {$data - $capture - [field $lines "library setup time" 0]}]
    }
    return [expr {$capture - $data + [field $lines "library hold time" 0]}]
}

proc output_arrival {port delay} {
    return [field [report_lines -to [get_ports $port] -path_delay $delay] "data arrival time" 1]
}

# earliest and latest clk arrival at the register and macro clock pins
proc tree_arrivals {} {
    set earliest 1e9
    set latest -1e9
    foreach pin [sta::all_registers -clock_pins] {
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} continue
                set time [sta::time_sta_ui [$path arrival]]
                if {$side eq "min"} { set earliest [expr {min($earliest, $time)}] }
                if {$side eq "max"} { set latest [expr {max($latest, $time)}] }
            }
            $paths finish
        }
    }
    if {$latest < 0} { error "compare: clk reaches no register" }
    return [list $earliest $latest]
}

# The derates are taken off last, because re-reading the SDC would replace budgets that have a reference pin.
set rows {}
foreach ocv {with without} {
    if {$ocv eq "without"} { unset_timing_derate }
    dict set rows "$input_port setup" $ocv [input_check $input_port max]
    dict set rows "$input_port hold" $ocv [input_check $input_port min]
    foreach port $output_ports {
        dict set rows "$port clock to output" $ocv [output_arrival $port max]
        dict set rows "$port clock to output, earliest" $ocv [output_arrival $port min]
    }
    lassign [tree_arrivals] earliest latest
    dict set rows "clk insertion, earliest sink" $ocv $earliest
    dict set rows "clk insertion, latest sink" $ocv $latest
}

dict set rows "$input_port setup" model [model_arc $input_port setup_rising]
dict set rows "$input_port hold" model [model_arc $input_port hold_rising]
foreach port $output_ports {
    dict set rows "$port clock to output" model [model_arc $port rising_edge]
    dict set rows "$port clock to output, earliest" model [model_arc $port rising_edge]
}
foreach {name type} {earliest min_clock_tree_path latest max_clock_tree_path} {
    set pattern [format {pin\("clk"\).*?timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)} $type]
    if {![regexp $pattern $model -> value]} { error "compare: no $type arc on clk in the model" }
    dict set rows "clk insertion, $name sink" model $value
}

set report [open $handoff_dir/compare_$view.txt w]
puts $report "${design}_$view.lib beside routed timing at $corner (ps, outputs at $load fF, clk without a driver)"
puts $report [format "%-42s %8s %8s %8s" arc model routed "with OCV"]
dict for {arc values} $rows {
    puts $report [format "%-42s %8.1f %8.1f %8.1f" $arc [dict get $values model] [dict get $values without] \
        [dict get $values with]]
}
close $report
puts [read [open $handoff_dir/compare_$view.txt]]
