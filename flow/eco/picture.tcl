# Picture of the ECO's cells at the macro that most of them drive, highlighted in the placement of its layout
# (ECO_PICTURE, default reports/eco_final.png)
# Highlights are drawn only with the GUI up, so this runs as 'openroad -gui' and must end in exit, also on
# an error, or the session would wait for input.
if {[catch {
    source [file join [file dirname [info script]] .. scripts settings.tcl]
    source [file join [file dirname [info script]] eco_settings.tcl]
    set picture [expr {[info exists ::env(ECO_PICTURE)] ? $::env(ECO_PICTURE) : "$report_dir/eco_final.png"}]
    if {![file exists $build_dir/final.odb]} { error "no $build_dir/final.odb" }
    read_db $build_dir/final.odb
    set cells [eco_cells]
    if {![llength $cells]} { error "no ECO cell in $build_dir/final.odb" }
    # the macro that most of the ECO's cells drive, and the box around those cells, placement only
    set driven {}
    foreach inst $cells {
        gui::highlight_inst [$inst getName] 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { dict lappend driven [[$iterm getInst] getName] $inst }
        }
    }
    if {![dict size $driven]} { error "no ECO cell drives a macro" }
    set macro ""
    dict for {name drivers} $driven {
        if {$macro eq "" || [llength $drivers] > [llength [dict get $driven $macro]]} { set macro $name }
    }
    set box {}
    foreach inst [lsort -unique [dict get $driven $macro]] {
        set bbox [$inst getBBox]
        set box [expr {$box eq "" ? [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            : [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                    [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]}]
    }
    set options {}
    foreach {control visible} {"Nets/*" false "Instances/Physical/*" false "Misc/Scale bar" true} {
        lappend options -display_option [list $control $visible]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {double($value) / $units} }] x1 y1 x2 y2
    set area [list [expr {$x1 - 6}] [expr {$y1 - 3}] [expr {$x2 + 6}] [expr {$y2 + 3}]]
    file mkdir [file dirname $picture]
    save_image -area $area -width 280 {*}$options $picture.tmp.png
    file rename -force $picture.tmp.png $picture
    puts "eco picture: [llength $cells] cells highlighted, around $macro, in $picture"
} message]} {
    puts "eco picture: $message"
    exit 1
}
exit 0
