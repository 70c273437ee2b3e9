# Floorplan and scan targets on a placed database (CHECK_DB) and the flow settings
source flow/scripts/settings.tcl
set flow_utilization $utilization
set flow_aspect $aspect

set target_utilization 0.52
set utilization_tolerance 0.025
set target_aspect 1.4
set aspect_tolerance 0.02
set channel_range {15.0 20.0}
set middle_gap_range {8.0 12.0}
set row_width_range {210.0 222.0}
set min_halo 1.0
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set port_sides {
    rst_n west load_* west setup_* west
    result_* east
    s_axi_* north clk north axi_rst_n north axi_clock_enable north
    scan_en south test_mode south scan_in* south scan_out* south
}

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

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL: no database to check (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::units)}] }

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_centre [expr {($core_left + $core_right) / 2}]

# utilization and aspect
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_line [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2), target %.0f +- %.1f %%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# The target is the floorplan's. A routed layout (CHECK_LAYOUT=final) carries the tree, the repair and the
# ECOs' cells on top, and its floorplan target is held on the placed database and by check_targets.tcl on
# the synthesized netlist.
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "final"} {
    puts "NOTE: $utilization_line, not judged on a final layout"
} else {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $utilization_line
}
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, aspect %.3f, target %.1f" $core_width $core_height $aspect $target_aspect]
set frozen_core {283.122 203.040}
verdict [expr {abs($core_width - [lindex $frozen_core 0]) < 0.001 && abs($core_height - [lindex $frozen_core 1]) < 0.001}] \
    [format "core outline %.3f x %.3f um, frozen at %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
verdict [expr {$flow_utilization == $target_utilization && $flow_aspect == $target_aspect}] \
    "flow settings: utilization $flow_utilization, aspect $flow_aspect"

# macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {lane\D*?(\d+).*bank\D*?(\d+)} $name -> lane bank]} {
        dict set banks "$lane $bank" $inst
    } elseif {$master eq $table_master && [regexp {lane\D*?(\d+)} $name -> lane]} {
        dict set tables $lane $inst
    }
}
verdict [expr {[dict size $banks] == 16 && [dict size $tables] == 2}] \
    "macros found: [dict size $banks] banks of 16, [dict size $tables] brick tables of 2"

proc box {inst} {
    set b [$inst getBBox]
    return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

foreach lane {0 1} {
    set row_ok 1
    set notes {}
    set lefts {}
    set rights {}
    for {set bank 0} {$bank < 8} {incr bank} {
        if {![dict exists $banks "$lane $bank"]} { set row_ok 0; lappend notes "bank $bank missing"; continue }
        set inst [dict get $banks "$lane $bank"]
        lassign [box $inst] left bottom right top
        lappend lefts $left
        lappend rights $right
        set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $want} { set row_ok 0; lappend notes "bank $bank is [$inst getOrient], not $want" }
        if {$lane == 0 && abs($top - $core_top) > 0.001} { set row_ok 0; lappend notes "bank $bank not flush north" }
        if {$lane == 1 && abs($bottom - $core_bottom) > 0.001} { set row_ok 0; lappend notes "bank $bank not flush south" }
    }
    if {[llength $lefts] == 8} {
        for {set bank 1} {$bank < 8} {incr bank} {
            set gap [expr {[lindex $lefts $bank] - [lindex $rights [expr {$bank - 1}]]}]
            if {$bank % 2 == 1} {
                set range $channel_range
                set kind "channel"
            } elseif {$bank == 4} {
                set range $middle_gap_range
                set kind "middle gap"
            } else {
                set range {0.0 1.0}
                set kind "back-to-back gap"
            }
            if {$gap < [lindex $range 0] || $gap > [lindex $range 1]} {
                set row_ok 0
                lappend notes [format "%s before bank %d is %.2f um" $kind $bank $gap]
            }
        }
        set width [expr {[lindex $rights 7] - [lindex $lefts 0]}]
        set offset [expr {([lindex $rights 7] + [lindex $lefts 0]) / 2 - $core_centre}]
        if {$width < [lindex $row_width_range 0] || $width > [lindex $row_width_range 1] || abs($offset) > 1.0} {
            set row_ok 0
            lappend notes [format "row %.2f um wide, %.2f um off centre" $width $offset]
        }
    }
    verdict $row_ok "lane $lane bank row ([expr {$lane == 0 ? "north" : "south"}], banks 0 to 7 west to east, facing pairs)[expr {[llength $notes] ? ": [join $notes {; }]" : ""}]"
}
set aligned 1
for {set bank 0} {$bank < 8} {incr bank} {
    if {[dict exists $banks "0 $bank"] && [dict exists $banks "1 $bank"] &&
        [lindex [box [dict get $banks "0 $bank"]] 0] != [lindex [box [dict get $banks "1 $bank"]] 0]} {
        set aligned 0
    }
}
verdict $aligned "banks of both lanes stand in the same columns"

# brick tables
set band_bottom [expr {$core_bottom + 84.0}]
set band_top [expr {$core_top - 84.0}]
foreach lane [dict keys $tables] {
    set inst [dict get $tables $lane]
    lassign [box $inst] left bottom right top
    verdict [expr {$bottom >= $band_bottom && $top <= $band_top && $right <= $core_centre
                   && $core_centre - $right < 40.0 && [$inst getOrient] in {R0 MY}}] \
        [format "lane %d brick table in the middle band west of the centre (%.1f to %.1f um, %s)" \
            $lane $left $right [$inst getOrient]]
}

# placement grid, halos and channels
set grid_ok 1
set notes {}
foreach inst [concat [dict values $banks] [dict values $tables]] {
    lassign [box $inst] left bottom right top
    set sites [expr {($left - $core_left) / 0.054}]
    set tracks [expr {$bottom / 0.048}]
    if {abs($sites - round($sites)) > 1e-6 || abs($tracks - round($tracks)) > 1e-6} {
        set grid_ok 0
        lappend notes "[$inst getName] at ($left, $bottom)"
    }
}
verdict $grid_ok "macros on the site grid and with their M4 pins on track[expr {[llength $notes] ? ": [join $notes {; }]" : ""}]"

set intruders {}
set macro_boxes [lmap inst [concat [dict values $banks] [dict values $tables]] { box $inst }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] left bottom right top
    foreach macro $macro_boxes {
        lassign $macro macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $min_halo && $left < $macro_right + $min_halo &&
            $top > $macro_bottom - $min_halo && $bottom < $macro_top + $min_halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $intruders]}] "no standard cell within $min_halo um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

set open_channels 0
foreach lane {0 1} {
    foreach bank {0 2 4 6} {
        if {![dict exists $banks "$lane $bank"] || ![dict exists $banks "$lane [expr {$bank + 1}]"]} continue
        set channel_left [lindex [box [dict get $banks "$lane $bank"]] 2]
        set channel_right [lindex [box [dict get $banks "$lane [expr {$bank + 1}]"]] 0]
        lassign [box [dict get $banks "$lane $bank"]] - channel_bottom - channel_top
        foreach row [$block getRows] {
            set b [$row getBBox]
            if {[microns [$b xMin]] < $channel_right && [microns [$b xMax]] > $channel_left &&
                [microns [$b yMin]] >= $channel_bottom && [microns [$b yMax]] <= $channel_top} {
                incr open_channels
                break
            }
        }
    }
}
verdict [expr {$open_channels == 8}] "$open_channels of 8 bank channels have rows for the bank registers"

# pins
set die [$block getDieArea]
set pin_notes {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side ""
    foreach {pattern wanted} $port_sides {
        if {[string match $pattern $name]} { set side $wanted; break }
    }
    set pins [$term getBPins]
    if {$side eq "" || ![llength $pins]} { lappend pin_notes "$name has no side or pin"; continue }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set found [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
                             [$shape yMin] == [$die yMin] ? "south" : [$shape yMax] == [$die yMax] ? "north" : "inside"}]
            if {$found ne $side || $layer ni [dict get $side_layers $side]} {
                lappend pin_notes "$name on $found $layer, wanted $side [dict get $side_layers $side]"
            }
        }
    }
}
verdict [expr {![llength $pin_notes]}] "port pins on their interface's side and layers[expr {[llength $pin_notes] ? ": [lrange $pin_notes 0 5]" : ""}]"
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [microns [[$clock_pin getBBox] xCenter]]
verdict [expr {abs($clock_x - [microns [$die xCenter]]) < 2.0}] [format "clk pin at x = %.2f um, centre %.2f" $clock_x [microns [$die xCenter]]]

# scan chains
proc through_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found $term
        }
    }
    foreach term [$net getBTerms] { lappend found $term }
    return $found
}

proc is_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Spare flops (release 1.2) stay off the chains and are counted apart.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
set chain_notes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} { lappend chain_notes "no scan_in\[$chain\]"; continue }
    set net [$term getNet]
    set length 0
    set last ""
    while 1 {
        set shift_inputs {}
        set ports {}
        foreach item [through_buffers $net] {
            if {[string match *dbBTerm* $item]} {
                lappend ports [$item getName]
            } elseif {[[$item getMTerm] getName] eq "SI"} {
                lappend shift_inputs $item
            }
        }
        if {[llength $shift_inputs] == 1} {
            set inst [[lindex $shift_inputs 0] getInst]
            set name [$inst getName]
            if {[dict get $scan_flops $name]} { lappend chain_notes "$name reached twice"; break }
            dict set scan_flops $name 1
            if {[is_excluded $name]} { lappend chain_notes "chain $chain holds $name" }
            set last $name
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {![llength $shift_inputs] && "scan_out\[$chain\]" in $ports} {
            break
        } else {
            lappend chain_notes "chain $chain breaks after $length flops ([llength $shift_inputs] shift inputs, ports $ports)"
            break
        }
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $lengths] == $scan_chains && $spread >= 0 && $spread <= 1 && !$unchained && ![llength $chain_notes]}] \
    "scan chains of [join $lengths {, }] flops, $unchained scan flops unchained, $spare_flops spare flops apart[expr {[llength $chain_notes] ? ": [lrange $chain_notes 0 4]" : ""}]"

set synchronizer_flops 0
foreach inst [$block getInsts] {
    if {[is_excluded [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} {
        incr synchronizer_flops
    }
}
verdict [expr {$synchronizer_flops > 0}] "$synchronizer_flops synchronizer and divider flops kept out of the chains"

set scan_enable_ok 1
set enable_loads [through_buffers [[$block findBTerm $scan_enable_port] getNet]]
set enabled 0
foreach term $enable_loads {
    if {![string match *dbBTerm* $term] && [[$term getMTerm] getName] eq "SE" &&
        [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        incr enabled
    }
}
verdict [expr {$enabled == [dict size $scan_flops]}] "$enabled of [dict size $scan_flops] scan flops take SE from $scan_enable_port"

# routing and supply layers
set signal_top [lindex [split $signal_layers -] end]
verdict [expr {$signal_top eq "M7" && $supply_pin_layer eq "M9"}] \
    "flow settings: signals on $signal_layers, supply pins on $supply_pin_layer"
set layer_notes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($units)}]
            # M3 and M4 carry only the landing pads of the M2 to M5 via stacks.
            if {$layer ni {M1 M2 M5 M6 M7 M8 M9} && ($layer ni {M3 M4} || $length > 0.5)} {
                dict incr layer_notes "[$net getName] on $layer"
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set supply [expr {[$term getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne $supply_pin_layer) || (!$supply && $layer in {M8 M9})} {
                dict incr layer_notes "[$term getName] pin on $layer"
            }
        }
    }
}
verdict [expr {![dict size $layer_notes]}] "grid straps on M1, M2 and M5 to M9, supply pins on M9, signal pins at most M7[expr {[dict size $layer_notes] ? ": [dict keys $layer_notes]" : ""}]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
