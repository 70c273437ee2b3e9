# Picture of the voxel banks, brick tables and bank access registers of the final layout
# Highlights are drawn only with the GUI up, so this runs as 'openroad -gui' and must end in exit, also on
# an error, or the session would wait for input.
if {[catch {
    source flow/scripts/settings.tcl
    set picture [expr {[info exists ::env(BANK_PICTURE)] ? $::env(BANK_PICTURE) : "doc/bank_placement.png"}]
    if {![file exists $build_dir/final.odb]} { error "no $build_dir/final.odb" }
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # lane address registers, bank channel registers and each lane's crossbar
    foreach {group pattern} {
        4 {u_lane?.u_address_gen.lane_*}
        6 {u_lane?.g_channel*}
        2 {u_lane0.u_crossbar.*}
        3 {u_lane1.u_crossbar.*}
    } {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                gui::highlight_inst [$inst getName] $group
                incr count
            }
        }
        if {!$count} { error "no instance matches $pattern" }
    }

    # placement only: no wires, fill or pins
    set options {}
    foreach {control visible} {
        "Nets/*" false "Instances/Physical/*" false "Misc/Instances/Pins" false "Misc/Instances/Blockages" false
        "Misc/Scale bar" true
    } {
        lappend options -display_option [list $control $visible]
    }
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }]
    file mkdir [file dirname $picture]
    save_image -area $area -width 800 {*}$options $picture.tmp.png
    file rename -force $picture.tmp.png $picture
    puts "bank picture: wrote $picture, [file size $picture] bytes"
} message]} {
    puts "bank picture: FAIL ($message)"
    exit 1
}
exit
