# Macro placement: bank rows along the north and south edges, brick tables in the middle band
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_centre [expr {($core_left + $core_right) / 2}]
set site_width 0.054
set pin_grid 0.048

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc macro_key {inst kind} {
    set name [$inst getName]
    if {![regexp {lane\D*?(\d+)} $name -> lane]} {
        error "no lane index in $kind instance $name"
    }
    if {$kind eq "bank" && ![regexp {bank\D*?(\d+)} $name -> bank]} {
        error "no bank index in $kind instance $name"
    }
    return [expr {$kind eq "bank" ? "$lane $bank" : $lane}]
}

# find the macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $bank_master { dict set banks [macro_key $inst bank] $inst } \
        $table_master { dict set tables [macro_key $inst table] $inst }
}
foreach lane {0 1} {
    for {set bank 0} {$bank < 8} {incr bank} {
        if {![dict exists $banks "$lane $bank"]} { error "bank $bank of lane $lane not found" }
    }
    if {![dict exists $tables $lane]} { error "brick table of lane $lane not found" }
}
if {[dict size $banks] != 16 || [dict size $tables] != 2} {
    error "expected 16 banks and 2 brick tables, found [dict size $banks] and [dict size $tables]"
}

# bank rows
# Each pair faces its pins (west edge in R0) across a channel, and the pairs stand back to back.
set bank_width [expr {[[[dict get $banks "0 0"] getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[[dict get $banks "0 0"] getMaster] getHeight] / 1000.0}]
set row_width [expr {8 * $bank_width + 4 * $bank_channel + $row_gap}]
set row_left [snap_up [expr {$core_centre - $row_width / 2}] $core_left $site_width]
puts [format "bank rows: %.3f um wide from x = %.3f" $row_width $row_left]

foreach lane {0 1} {
    set y [expr {$lane == 0 ? $core_top - $bank_height : $core_bottom}]
    set cursor $row_left
    for {set bank 0} {$bank < 8} {incr bank} {
        set x [snap_up $cursor $core_left $site_width]
        set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [[dict get $banks "$lane $bank"] getName] -location [list $x $y] \
            -orientation $orient -exact
        set cursor [expr {$x + $bank_width}]
        if {$bank % 2 == 0} {
            set cursor [expr {$cursor + $bank_channel}]
        } elseif {$bank == 3} {
            set cursor [expr {$cursor + $row_gap}]
        }
    }
}

# brick tables
# They face each other across their own channel, just west of the row centre.
set table_width [expr {[[[dict get $tables 0] getMaster] getWidth] / 1000.0}]
set table_height [expr {[[[dict get $tables 0] getMaster] getHeight] / 1000.0}]
set band_middle [expr {($core_bottom + $bank_height + $core_top - $bank_height) / 2}]
set y [expr {$core_bottom + round(($band_middle - $table_height / 2 - $core_bottom) / $pin_grid) * $pin_grid}]
set x [snap_up [expr {$core_centre - $table_offset - 2 * $table_width - $table_channel}] $core_left $site_width]
place_macro -macro_name [[dict get $tables 1] getName] -location [list $x $y] -orientation MY -exact
set x [snap_up [expr {$x + $table_width + $table_channel}] $core_left $site_width]
place_macro -macro_name [[dict get $tables 0] getName] -location [list $x $y] -orientation R0 -exact

# keep-outs
foreach inst [concat [dict values $banks] [dict values $tables]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [um $macro_halo]
    set left [expr {max([$box xMin] - $halo, [$core xMin])}]
    set bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
    set right [expr {min([$box xMax] + $halo, [$core xMax])}]
    set top [expr {min([$box yMax] + $halo, [$core yMax])}]
    odb::dbBlockage_create $block $left $bottom $right $top $inst
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macro_place
