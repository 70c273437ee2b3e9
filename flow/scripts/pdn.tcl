# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh with the supply pins on M9
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules (V6 and V8), so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The macros' supply pins are M4 stripes across their width, reached by M5 straps over each macro.
define_pdn_grid -name banks -macro -cells $bank_master -halo {0.5 0.5 0.5 0.5} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# A brick table is narrower than the M7 pitch, so its grid brings its own M7 pair up to the M8 straps.
define_pdn_grid -name tables -macro -cells $table_master -halo {0.5 0.5 0.5 0.5} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid tables -layer M7 -width 0.544 -spacing 0.64 -pitch 4.0 -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tables -layers {M7 M8}

pdngen

set_layer_parasitics
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
