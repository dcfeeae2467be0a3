source [file join [file dirname [info script]] common.tcl]

read_db $out/top_route.odb
read_corners $top_repair_corners
foreach corner $top_repair_corners {
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# CHECKS
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $out/final_antennas.rpt]
puts "top final: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

set unbuffered [unbuffered_inputs]
if {[llength $unbuffered] > 0} {
  error "inputs without a buffer: [join [lmap port $unbuffered { get_name $port }]]"
}

# OUTPUTS
# The netlist leaves out the fill and tap cells, which have no logic.
save_stage final
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
puts "top final: [llength [$block getInsts]] instances, of which [join [lmap {name count} $macros { string cat "$count $name" }] { and }]"

# TIMING
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack final top
report_top_clock final clk
