# Pins by interface and side
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_2_macro_place
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set pin_depth 0.24

# track grids (offset, pitch) across each edge
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set track(M7) {0.016 0.064}
set width(M4) 0.024
set width(M5) 0.024
set width(M6) 0.032
set width(M7) 0.032

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
        }]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# Spread the ports evenly from one point to another along a side, alternating between the side's two layers.
proc place_group {side patterns from to} {
    global track width pin_depth die_width die_height edge_layers_horizontal edge_layers_vertical
    set names [port_names $patterns]
    set count [llength $names]
    set layers [expr {$side in {west east} ? $edge_layers_horizontal : $edge_layers_vertical}]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        lassign $track($layer) offset pitch
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set inset [expr {$pin_depth / 2}]
        switch $side {
            west  { set location [list $inset $along]; set size [list $pin_depth $width($layer)] }
            east  { set location [list [expr {$die_width - $inset}] $along]; set size [list $pin_depth $width($layer)] }
            south { set location [list $along $inset]; set size [list $width($layer) $pin_depth] }
            north { set location [list $along [expr {$die_height - $inset}]]; set size [list $width($layer) $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# west: load and ray setup streams, core reset
place_group west {rst_n} [expr {$centre_y - 44}] [expr {$centre_y - 44}]
place_group west {load_valid load_ready load_data*} [expr {$centre_y - 38}] [expr {$centre_y + 38}]
place_group west {setup_valid setup_ready setup_last setup_data*} [expr {$centre_y + 42}] [expr {$centre_y + 76}]

# east: results
place_group east {result_valid result_ready result_last result_data*} [expr {$centre_y - 34}] [expr {$centre_y + 34}]

# north: clock at the centre, AXI4-Lite over the free north-west corner
place_group north {clk} $centre_x $centre_x
place_group north {axi_clock_enable} [expr {$centre_x + 4}] [expr {$centre_x + 4}]
place_group north {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} [expr {$core_left + 2}] [expr {$core_left + 58}]
place_group north {axi_rst_n} [expr {$core_left + 61}] [expr {$core_left + 61}]

# south: test controls in the middle, each chain's ends under its eighth of the core
place_group south {scan_en test_mode} [expr {$centre_x - 2}] [expr {$centre_x + 2}]
set strip [expr {($core_right - $core_left) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set left [expr {$core_left + $chain * $strip}]
    place_group south [list "scan_in\\\[$chain\\\]"] [expr {$left + $strip / 4}] [expr {$left + $strip / 4}]
    place_group south [list "scan_out\\\[$chain\\\]"] [expr {$left + 3 * $strip / 4}] [expr {$left + 3 * $strip / 4}]
}

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no side"
    }
}

save_stage 2_3_pins
