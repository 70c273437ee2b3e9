# Well taps and end caps
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_4_pdn

set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage 2_5_taps
