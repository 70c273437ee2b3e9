# Check that the FF view is safe for hold: no clock-to-output arc above the routed earliest arrival, no input
# hold check below the routed requirement, both with the SDC's OCV derates, at the model's load.
# HANDOFF_CHECK_VIEW names the view (default: the built FF view). Prints PASS or FAIL lines; exits 1 on a FAIL.
source flow/scripts/settings.tcl
source scripts/view_arcs.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
set view_file [expr {[info exists ::env(HANDOFF_CHECK_VIEW)] ? $::env(HANDOFF_CHECK_VIEW) : "$handoff_dir/views/${design}_ff.lib"}]
set model_sdc $handoff_dir/func_model_ff.sdc
set load 5.0
# The view gives five decimals.
set tolerance 0.01

foreach file [list $view_file $model_sdc $build_dir/final.odb $build_dir/final_FF.spef] {
    if {![file exists $file]} {
        puts "FAIL: view hold check: no $file"
        exit 1
    }
}

read_timing_views FF
read_db $build_dir/final.odb
read_spef $build_dir/final_FF.spef
set ::clock_tree_built 1
read_sdc $model_sdc

set tables [model_tables [split [read [open $view_file]] \n]]
set outputs 0
set inputs 0
set optimistic {}
set closest 1e9
foreach table $tables {
    lassign $table line pin type rf index values
    set model [table_value $index $values $load]
    set routed [routed_figure $pin $type $rf]
    # positive: the view is on the safe side for hold
    if {$type eq "rising_edge"} {
        set margin [expr {$routed - $model}]
        incr outputs
    } else {
        set margin [expr {$model - $routed}]
        incr inputs
    }
    set closest [expr {min($closest, $margin)}]
    if {$margin < -$tolerance} {
        lappend optimistic [format "%s %s %s: view %.2f ps, routed %.2f ps" $pin $type $rf $model $routed]
    }
}
if {!$outputs || !$inputs} {
    puts "FAIL: view hold check: $view_file has $outputs clock-to-output and $inputs hold tables"
    exit 1
}
foreach line $optimistic { puts "FAIL: optimistic arc $line" }
set verdict [expr {[llength $optimistic] ? "FAIL" : "PASS"}]
puts [format "%s: view hold check of %s: %d clock-to-output and %d hold tables, %d optimistic, closest %.2f ps" \
    $verdict [file tail $view_file] $outputs $inputs [llength $optimistic] $closest]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
