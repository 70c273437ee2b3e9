# Settings and views shared by the stage scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set vt_list [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "RVT"}]
set design rigaudon_vre
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
file mkdir $report_dir

# floorplan
set utilization 0.52
set aspect 1.4
# A fixed core {width height} in um (FLOW_CORE_SIZE) overrides the one derived from the synthesized area.
set core_size [expr {[info exists ::env(FLOW_CORE_SIZE)] ? $::env(FLOW_CORE_SIZE) : {}}]
set core_margin 2.16
set site asap7sc7p5t

# macro placement
set bank_master fakeram_256x128
set table_master fakeregfile_64x64
set bank_channel 18.036
set row_gap 10.044
set table_channel 10.044
set table_offset 5.022
set macro_halo 1.08

# pins
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical {M5 M7}

# power grid
set supply_pin_layer M9

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 8
set scan_enable_port scan_en
# Synchronizer stages and the divider's enable registers stay out of the chains.
set scan_excluded {u_reset_sync.u_*_sync.* u_clock_divider.*}

proc read_timing_views {} {
    global platform_dir vt_list
    source $platform_dir/liberty_suppressions.tcl
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc read_physical_views {} {
    global platform_dir vt_list
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [string map {VT ""} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

proc load_stage {name} {
    global build_dir
    read_timing_views
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The platform's clock wire estimate is far above M5, where the tree will be routed.
    set_wire_rc -clock -layer M5
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
