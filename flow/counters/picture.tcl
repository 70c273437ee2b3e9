# Picture of release 1.2's new cells (green) and spares (cyan) in the placement of its final layout
# (reports/counters_final.png). Highlights are drawn only with the GUI up, so this runs as 'openroad -gui'
# and must end in exit, also on an error, or the session would wait for input.
if {[catch {
    source [file join [file dirname [info script]] .. scripts settings.tcl]
    source [file join [file dirname [info script]] counters_settings.tcl]
    set picture $report_dir/counters_final.png
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set names [open $build_dir/new_cells.txt]
    set list [split [read $names] \n]
    close $names
    foreach file {hold_cells.txt size_cells.txt} {
        set names [open $build_dir/$file]
        lappend list {*}[split [read $names] \n]
        close $names
    }
    set count 0
    foreach name $list {
        if {$name eq "" || [$block findInst $name] eq "NULL"} continue
        gui::highlight_inst $name [expr {[string match ${spare_prefix}* $name] ? 2 : 0}]
        incr count
    }
    if {!$count} { error "no new cell in $build_dir/final.odb" }
    set options {}
    foreach {control visible} {"Nets/*" false "Instances/Physical/*" false "Misc/Scale bar" true} {
        lappend options -display_option [list $control $visible]
    }
    # Without an area the image came out empty and was not written (GUI-0078).
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }]
    file mkdir [file dirname $picture]
    save_image -area $area -width 640 {*}$options $picture.tmp.png
    file rename -force $picture.tmp.png $picture
    puts "counters picture: $count cells highlighted in $picture"
} message]} {
    puts "counters picture: $message"
    exit 1
}
exit 0
