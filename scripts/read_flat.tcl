source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)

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
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  lappend parasitics "$design [file tail $::env(TOP_SPEF)]"
}
if {$::env(TILE_SPEF) ne "" && [llength $tiles]} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  lappend parasitics "pdec_tile [file tail $::env(TILE_SPEF)] on [llength $tiles] instances"
}
set parasitics [expr {[llength $parasitics] ? [join $parasitics ", "] : "none, no routed SPEF yet"}]
