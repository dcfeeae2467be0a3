lassign $argv top out sdc libs black_boxes
set files [lrange $argv 5 end]
file mkdir $out
set_thread_count 4

# LIBRARIES
# DFFHQx4 and the falling-edge and latch cells have no scan twin. The weak xp cells crowd routing.
set dont_use {
    *xp*_ASAP7* *x1p*_ASAP7*
    DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFLQN*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
    SDF*_ASAP7_75t_R ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
read_liberty -dont_use $dont_use {*}$libs

# DESIGN
set read_options [list -top $top]
foreach box $black_boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files

# SETTINGS
# Registers keep their names, values and polarity, so that sign-off and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt

# FIGURES
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 slvt 0 lvt 0 gated 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    if {[string match *_ASAP7_75t_L $master]} { dict incr counts lvt }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB|TIE)} $master]} { dict incr counts buffers }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
    dict incr counts flops
    foreach driver [get_pins -of_objects [$pin net] -filter "direction == output"] {
        if {[string match ICG* [get_property [$driver instance] ref_name]]} { dict incr counts gated }
    }
}
set cells [dict get $counts cells]
set flops [dict get $counts flops]
set report [open $out/figures.txt w]
puts $report "cells [dict get $counts cells]"
puts $report "logic_cells [expr {$cells - [dict get $counts buffers]}]"
puts $report "flops $flops"
puts $report "clock_gates [dict get $counts clock_gates]"
puts $report [format "gated_flops_pct %.1f" [expr {100.0 * [dict get $counts gated] / max($flops, 1)}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]
puts $report [format "lvt_pct %.1f" [expr {100.0 * [dict get $counts lvt] / max($cells, 1)}]]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report
