source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)

# SPEF FILES
# A level is routed once its netlist is final.v. Its SPEF must then exist and be newer than that netlist,
# or the check fails. Placed netlists are timed without wires.
set spefs {}
set faults {}
foreach {level netlist spef} [list pdec_tile $::env(TILE_NETLIST) $::env(TILE_SPEF) $design $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
  if {[file tail $netlist] ne "final.v"} {
    continue
  }
  if {$spef eq ""} {
    lappend faults "$level is routed ($netlist) and no SPEF is given"
  } elseif {![file exists $spef]} {
    lappend faults "$level is routed and its SPEF $spef is missing"
  } elseif {[file mtime $spef] < [file mtime $netlist]} {
    lappend faults "$level's SPEF $spef is older than $netlist"
  } else {
    dict set spefs $level $spef
  }
}
if {[llength $faults]} {
  puts "FAIL $check $corner $mode: [join $faults {; }]"
  exit 1
}

# DESIGN
read_corner $corner
if {$::env(TILE_NETLIST) ne ""} {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $design
set tiles [get_cells -quiet -filter "ref_name == pdec_tile" *]

# CONSTRAINTS
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The SDC comes first, because a load set after the SPEF is timed wrongly until the SPEF is read again.
set parasitics {}
if {[dict exists $spefs $design]} {
  read_spef [dict get $spefs $design]
  lappend parasitics "$design [file tail [dict get $spefs $design]]"
}
if {[dict exists $spefs pdec_tile] && [llength $tiles]} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $spefs pdec_tile]
  }
  lappend parasitics "pdec_tile [file tail [dict get $spefs pdec_tile]] on [llength $tiles] instances"
}
set parasitics [expr {[llength $parasitics] ? [join $parasitics ", "] : "none, placed netlists"}]
