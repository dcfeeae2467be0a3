source [file join [file dirname [info script]] common.tcl]

read_kit
read_lef $::env(TILE_LEF)
read_def $::env(PLACED_DEF)
read_corner $ir_corner
read_liberty $::env(TILE_LIB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts [dict get $corner_volts $ir_corner]

# POWER
# The tile's abstract and the SRAM's view carry no power, so both are given
# their own figure.
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
report_power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pdec_tile"} {
    psm::set_inst_power $inst [sta::cmd_scene] $tile_power
  } elseif {$master eq $sram_master} {
    psm::set_inst_power $inst [sta::cmd_scene] $sram_power
  }
}

# RESISTANCE
dict for {layer ohms} [dict merge $grid_ohms $thick_ohms] {
  [$tech findLayer $layer] setResistance $ohms
}

# BUMPS
# Each bump of the checkerboard feeds the M9 strap of its net under it.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} parity {0 1} side {-1 1} {
  set sources [open $out/top_ir_$net.src w]
  for {set column 0} {($column + 0.5) * $bump_pitch * $dbu < [$die xMax]} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch * $dbu < [$die yMax]} {incr row} {
      if {($column + $row) % 2 == $parity} {
        set x [expr {($column + 0.5) * $bump_pitch + $side * $bump_strap_pair / 2}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        puts $sources "$x, $y, $bump_size, [expr {$net eq "VDD" ? $volts : 0}]"
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $out/top_ir_$net.src -voltage_file $out/top_ir_$net.csv
}

# WORST DROP
foreach net {VDD VSS} {
  report_drop $net $out/top_ir_$net.csv $volts $top_ir_budget_pct
}
