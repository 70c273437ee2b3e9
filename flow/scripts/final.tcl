# Final views: DEF, netlist, abstract, GDS and a picture
source [file join [file dirname [info script]] settings.tcl]

load_stage final

# netlist, DEF, abstract
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is generated for the build folder. A DEF
# read with the LEFs missing streams without vias and only warns.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lefs [list $tech_lef]
foreach vt [view_flavours] {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_64x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $build_dir
set gds_files {}
foreach vt [view_flavours] {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds
}
# The macros have no GDS (fakeregfile not even a stub), so their cells are allowed to stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $build_dir/final.gds
if {[catch {
    exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd in_files=[join $gds_files] \
        -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/final_gds.log
} message] || ![file exists $build_dir/final.gds]} {
    error "GDS stream failed, see $build_dir/logs/final_gds.log: $message"
}
# The DEF's units differ from KLayout's reader grid, which is harmless. Any other warning, such as a via or
# a cell missing from the LEFs, means a broken stream.
set stream_log [read [open $build_dir/logs/final_gds.log]]
set problems [lsearch -all -inline -regexp -not [regexp -all -inline -line {^(?:\[ERROR\]|Warning:).*$} $stream_log] \
    {DEF UNITS does not match reader DBU}]
if {[llength $problems]} {
    error "GDS stream: [llength $problems] problems, first [lindex $problems 0]"
}
puts "final.gds: [file size $build_dir/final.gds] bytes"

# picture
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/final.png
