# Hand-off views from the final layout, one view a session (HANDOFF_VIEW lef, ss, ff, func or shift)
source flow/scripts/settings.tcl
source scripts/view_arcs.tcl

set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
set out_dir $handoff_dir/views
file mkdir $out_dir
foreach name {final.odb final_SS.spef final_FF.spef} {
    if {![file exists $build_dir/$name]} { error "views: no $build_dir/$name" }
}
set source_sum [string range [lindex [exec sha256sum $build_dir/final.odb] 0] 0 11]

# Writes the view with its header, through a temporary file so that a failed session leaves none.
proc finish_view {temporary target header} {
    set body [read [open $temporary]]
    set file [open $target.new w]
    puts -nonewline $file $header
    puts -nonewline $file $body
    close $file
    file rename -force $target.new $target
    file delete $temporary
    puts "views: wrote $target"
}

# Reads one corner's views, the database and its extracted parasitics. The SPEF goes in before any SDC,
# because the SDC picks the reference pin of each port budget from the arrivals at read time.
proc load_corner {corner} {
    global build_dir
    read_timing_views $corner
    read_db $build_dir/final.odb
    read_spef $build_dir/final_$corner.spef
    set ::clock_tree_built 1
}

# write_timing_model gives each arc the latest path without OCV, which is optimistic for hold at the
# receiver. The FF view's clock-to-output tables are therefore shifted so that they give the routed
# earliest arrival at the SDC's load, and its input hold checks are set to the routed requirement, both with
# the SDC's derates. The shift keeps each table's slope with load. Each arc is listed in the report file.
set model_load 5.0
proc hold_safe_model {file report_file} {
    global model_load
    set lines [split [read [open $file]] \n]
    set tables [model_tables $lines]
    if {![llength $tables]} { error "views: the model has no clock-to-output or hold arcs" }
    set report [open $report_file w]
    puts $report [format "%-28s %-12s %-5s %10s %10s %8s" pin arc edge model routed shift]
    foreach table $tables {
        lassign $table line pin type rf index values
        set model [table_value $index $values $model_load]
        set routed [routed_figure $pin $type $rf]
        set shift [expr {$routed - $model}]
        set moved [lmap value $values { format %.5f [expr {$value + $shift}] }]
        lset lines $line [regsub {values\("[^"]+"\)} [lindex $lines $line] "values(\"[join $moved ,]\")"]
        puts $report [format "%-28s %-12s %-5s %10.2f %10.2f %8.2f" $pin $type $rf $model $routed $shift]
    }
    close $report
    set out [open $file w]
    puts -nonewline $out [join $lines \n]
    close $out
    puts "views: [llength $tables] arcs of the FF view moved to routed hold figures, see $report_file"
}

switch -- $view {
    lef {
        read_db $build_dir/final.odb
        write_abstract_lef -bloat_occupied_layers $out_dir/lef.tmp
        finish_view $out_dir/lef.tmp $out_dir/$design.lef [join [list \
            "# Abstract of $design, written by scripts/views.tcl (make views) from final.odb $source_sum." \
            "# Rebuilt by make from the final layout, never edited by hand." ""] \n]
    }
    ss - ff {
        set corner [string toupper $view]
        load_corner $corner

        # The model counts the clock port's driving cell into every arc, and set_input_transition does
        # not remove it, so the model is made from a copy of func.sdc that drives the data inputs only.
        # HANDOFF_FAULT drops the driving-cell line (driver_line) or keeps clk driven (clock_driver), and the
        # checks here must catch either.
        set fault [expr {[info exists ::env(HANDOFF_FAULT)] ? $::env(HANDOFF_FAULT) : ""}]
        set text [read [open $func_sdc]]
        if {$fault eq "driver_line"} { regsub -all -line {^set_driving_cell .*$} $text {} text }
        set count [regsub -all -line {^(set_driving_cell .*) \[all_inputs\]$} $text {\1 [all_inputs -no_clocks]} edited]
        if {$count != 1} { error "views: $func_sdc has $count driving-cell lines on all inputs, expected 1" }
        if {$fault ne "clock_driver"} { set text $edited }
        set model_sdc $handoff_dir/func_model_$view.sdc
        set file [open $model_sdc w]
        puts -nonewline $file $text
        close $file
        read_sdc $model_sdc

        write_sdc -no_timestamp $out_dir/$view.sdc.tmp
        set applied [read [open $out_dir/$view.sdc.tmp]]
        file delete $out_dir/$view.sdc.tmp
        if {[regexp {set_driving_cell [^\n]*\[get_ports \{clk\}\]} $applied]
            || ![regexp {set_driving_cell [^\n]*\[get_ports \{load_valid\}\]} $applied]} {
            error "views: the model's constraints must drive every data input and leave clk undriven"
        }

        set library ${design}_$view
        write_timing_model -library_name $library -cell_name $design $out_dir/$view.tmp
        set note {}
        if {$view eq "ff"} {
            file copy -force $out_dir/$view.tmp $handoff_dir/raw_ff.lib
            hold_safe_model $out_dir/$view.tmp $handoff_dir/hold_view_ff.txt
            set note [list "   Its clock-to-output arcs are moved to the routed earliest arrival and its input hold checks to the" \
                "   routed requirement, both with the SDC's OCV derates, at $model_load fF, so that the view is safe for hold."]
        }
        finish_view $out_dir/$view.tmp $out_dir/$library.lib [join [concat [list \
            "/* Timing model of $design at $corner, written by scripts/views.tcl (make views) from final.odb" \
            "   $source_sum and final_$corner.spef, with only the $corner views loaded and no driving cell on clk."] \
            $note [list "   Rebuilt by make from the final layout, never edited by hand. */" ""]] \n]
    }
    func - shift {
        load_corner SS
        set mode_sdc [expr {$view eq "func" ? $func_sdc : $shift_sdc}]
        read_sdc $mode_sdc
        write_sdc -no_timestamp -digits 3 $out_dir/$view.tmp
        finish_view $out_dir/$view.tmp $out_dir/${design}_$view.sdc [join [list \
            "# $view mode of $design as applied to final.odb $source_sum at SS, written by scripts/views.tcl" \
            "# (make views) from $mode_sdc. The port budgets count from the -reference_pin registers." ""] \n]
    }
    default { error "views: HANDOFF_VIEW must be lef, ss, ff, func or shift, not '$view'" }
}
