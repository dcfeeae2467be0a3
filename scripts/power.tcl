source [file join [file dirname [info script]] .. flow common.tcl]

# DESIGN
read_kit
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_corner typical
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# PARASITICS
set parasitics $::env(PARASITICS)
switch $parasitics {
  spef {
    read_spef $::env(SPEF)
  }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics $parasitics"
  }
}
puts "power parasitics: $parasitics"

# CLOCKS
# The power engine gives every pin of a clock network its clock's own rate and
# ignores the VCD there, which would hide the clock gates. The clocks are
# therefore replaced by a virtual clock, which read_vcd needs.
set period [get_property [lindex [all_clocks] 0] period]
delete_clock [all_clocks]
create_clock -name activity -period $period

set macros [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  get_cells [$inst getName]
}]

# RUNS
# Each entry names a run and its VCD, rooted at the level's own name.
# A later VCD sets every pin that an earlier one set, since all come from the same netlist.
foreach {name file} $::env(ACTIVITY) {
  read_vcd -scope $::env(SCOPE) $file
  report_activity_annotation
  report_power -digits 4
  # groups of four: total, sequential, combinational, clock, macro, pad
  set groups [sta::design_power [sta::cmd_scene]]
  lassign $groups internal switching leakage total
  set macro_total 0
  foreach inst $macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  puts [format "POWER %s total_mw %.6f internal_mw %.6f switching_mw %.6f leakage_mw %.6f macro_mw %.6f pad_mw %.6f" \
    $name [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * $macro_total}] [expr {1e3 * [lindex $groups 23]}]]

  # Power of every instance, for the breakdown by unit.
  if {[info exists ::env(INSTANCE_POWER)]} {
    set stream [open [file join $::env(INSTANCE_POWER) $name.tsv] w]
    foreach inst [get_cells *] {
      lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
      puts $stream [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] \t]
    }
    close $stream
  }
}
puts "power instances: [llength [get_cells *]], of them [llength $macros] macros"
