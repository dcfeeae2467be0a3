source [file join [file dirname [info script]] common.tcl]

read_db $out/tile_place.odb
read_corner $ir_corner
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts [dict get $corner_volts $ir_corner]

# POWER
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
report_power

# RESISTANCE
dict for {layer ohms} $grid_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# SOURCES
# The tile is fed only where the top's M7 straps cross its M6 pins, one strap
# of each net in every M7 pitch, so the M6 between crossings counts here.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} offset [list [expr {$top_m7_pitch / 4}] [expr {3 * $top_m7_pitch / 4}]] {
  set sources [open $out/tile_ir_$net.src w]
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      for {set x $offset} {$x * $dbu < [$shape xMax]} {set x [expr {$x + $top_m7_pitch}]} {
        puts $sources "$x, $y, $top_m7_width, [expr {$net eq "VDD" ? $volts : 0}]"
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $out/tile_ir_$net.src -voltage_file $out/tile_ir_$net.csv
}

# WORST DROP
foreach net {VDD VSS} {
  report_drop $net $out/tile_ir_$net.csv $volts $tile_ir_budget_pct
}
