# Scan flop swap: every DFFHQN outside the synchronizers and the divider becomes its SDFH twin
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_5_taps
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The twin has the same pins plus SE and SI, so a new instance takes over the nets and the name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    set scan [odb::dbInst_create $block $twin "${name}.scan"]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![excluded [$inst getName]]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept out: [join $kept {, }]"

save_stage 3_1_scan_swap
