# Floorplan: core outline, rows and tracks
source [file join [file dirname [info script]] settings.tcl]

read_timing_views
read_physical_views
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# core outline
# The height is kept to whole 2.16 um steps so that a macro flush with the top edge has its M4 pins on
# track and the rows still end on the core edge.
set row_step 2.16
set site_width 0.054
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($aspect * $core_area)}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_step) * $row_step}]
puts [format "core %.3f x %.3f um, aspect %.3f, utilization %.1f %%" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
