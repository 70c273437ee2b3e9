# Spoilt copies of the placed database, each of which one check must reject
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/placed.odb
set block [ord::get_db_block]
set fault_dir $build_dir/faults
file mkdir $fault_dir
file delete {*}[glob -nocomplain $fault_dir/*.odb $fault_dir/*.sdc]
set list [open $fault_dir/list.txt w]

# Macros are FIRM, which odb won't move.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

proc find_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

# Write the database with one change, then take the change back.
proc fault {check name apply undo} {
    global block fault_dir list
    uplevel 1 $apply
    write_db $fault_dir/$name.odb
    uplevel 1 $undo
    puts $list "$check:$name"
}

set bank [find_inst {u_lane0.u_bank3.*}]
set origin [$bank getOrigin]
set orient [$bank getOrient]
fault floorplan rotated_bank {
    $bank setOrient R180
} {
    $bank setOrient $orient
    $bank setOrigin {*}$origin
}

set bank [find_inst {u_lane1.u_bank5.*}]
set origin [$bank getOrigin]
fault floorplan moved_bank {
    $bank setOrigin [lindex $origin 0] [expr {[lindex $origin 1] + [um 4.32]}]
} {
    $bank setOrigin {*}$origin
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set grown [odb::Rect]
$grown init [lindex $core_box 0] [lindex $core_box 1] [expr {[lindex $core_box 2] + [um 5.4]}] [lindex $core_box 3]
set frozen [odb::Rect]
$frozen init {*}$core_box
fault floorplan grown_outline {
    $block setCoreArea $grown
} {
    $block setCoreArea $frozen
}

set pin [lindex [[$block findBTerm load_valid] getBPins] 0]
set pin_box [$pin getBBox]
set pin_layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
fault floorplan pin_on_wrong_side {
    place_pin -pin_name load_valid -layer M4 -location [list [expr {[[$block getDieArea] dx] / 1000.0 - 0.12}] 100.0] \
        -pin_size {0.24 0.024}
} {
    place_pin -pin_name load_valid -layer $pin_layer \
        -location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]] \
        -pin_size [list [expr {[$pin_box dx] / 1000.0}] [expr {[$pin_box dy] / 1000.0}]]
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set shift_input [$flop findITerm SI]
set shift_net [$shift_input getNet]
fault floorplan broken_chain {
    $shift_input disconnect
} {
    $shift_input connect $shift_net
}

set bank [find_inst {u_lane0.u_bank1.*}]
set neighbour [find_inst {u_lane0.u_bank0.*}]
set origin [$bank getOrigin]
fault flow overlapping_macro {
    $bank setOrigin [expr {[[$neighbour getBBox] xMin] + [um 8.0]}] [lindex $origin 1]
} {
    $bank setOrigin {*}$origin
}

set table [find_inst {u_lane0.u_brick_table.*}]
set origin [$table getOrigin]
fault flow off_grid_macro {
    $table setOrigin [expr {[lindex $origin 0] + 1}] [lindex $origin 1]
} {
    $table setOrigin {*}$origin
}

set bank [find_inst {u_lane1.u_bank7.*}]
set origin [$bank getOrigin]
fault flow macro_outside_core {
    $bank setOrigin [expr {[[$block getCoreArea] xMax] - [um 8.0]}] [lindex $origin 1]
} {
    $bank setOrigin {*}$origin
}

set cell [find_inst {u_lane1.u_trilinear.*}]
set supply [$cell findITerm VDD]
fault flow loose_supply {
    $supply disconnect
} {
    $supply connect [$block findNet VDD]
}

set clock_input [$flop findITerm CLK]
set clock_net [$clock_input getNet]
fault flow unclocked_flop {
    $clock_input disconnect
} {
    $clock_input connect $clock_net
}

fault flow unmatched_constraint {
    set extra [open $fault_dir/unmatched_constraint.sdc w]
    puts $extra {set_false_path -to [get_pins u_no_such_block.*/D]}
    close $extra
} {}

# A port without an input delay must fail in shift mode too.
fault flow_shift port_without_delay {
    set extra [open $fault_dir/port_without_delay.sdc w]
    puts $extra {unset_input_delay -clock [get_clocks clk] [get_ports {scan_in[0]}]}
    close $extra
} {}

# scan_en held at the port leaves every register behind a clock gate without a clock in shift mode.
fault flow_shift gated_registers_unclocked {
    set extra [open $fault_dir/gated_registers_unclocked.sdc w]
    puts $extra {set_case_analysis 1 [get_ports scan_en]}
    close $extra
} {}

close $list
