source [file join [file dirname [info script]] common.tcl]

read_db $::env(START_ODB)
read_corners $top_repair_corners
foreach corner $top_repair_corners {
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set ::block [ord::get_db_block]
set ::eco_new {}
set ::eco_nets {}
set ::eco_removed 0
set ::eco_moved_registers {}
set ::eco_branch_buffers {}

# EDITS
# Names in the edit list are the database's, with escaped brackets; a net may also stand unescaped.
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "ECO: no net $name"
}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_net {name {kind SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $kind
  eco_touch $net
}

proc eco_create {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new $inst
}

proc eco_connect {name pin net_name} {
  set net [eco_find_net $net_name]
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    eco_touch $net
  }
  $iterm disconnect
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

# Clock arrival at the moved registers, in ps at the slow corner.
proc eco_arrivals {} {
  set times {}
  foreach name $::eco_moved_registers {
    set pin [get_pins $name/CLK]
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

proc report_eco_arrivals {stage} {
  lassign [eco_arrivals] first mean last
  if {$stage eq "before"} {
    set ::eco_mean_before $mean
  }
  puts [format "top eco %s: the %d moved registers' clock from %.1f to %.1f ps, mean %.1f" \
    $stage [llength $::eco_moved_registers] $first $last $mean]
}

source $::env(EDITS)
set moving [expr {[llength $::eco_moved_registers] > 0}]
estimate_parasitics -placement
if {$moving} {
  report_eco_arrivals "before"
}

set names_before [llength [$block getInsts]]
eco_apply
global_connect
puts "top eco: [llength $::eco_new] cells added, $::eco_removed removed, [dict size $::eco_nets] nets touched"

# PLACEMENT
# Fill is taken out only where a new cell lands. Every other cell is locked while the new ones are
# legalized, and gets its own status back after.
set dbu [$block getDbUnitsPerMicron]
proc eco_legalize {insts} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(3.0 * $dbu)}]
  set fill_removed 0
  foreach inst $insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x0 [expr {$x - $margin}]
    set x1 [expr {$x + [$master getWidth] + $margin}]
    set y0 [expr {$y - [$master getHeight]}]
    set y1 [expr {$y + 2 * [$master getHeight]}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $other
        incr fill_removed
      }
    }
  }
  set statuses {}
  set new_names [lmap inst $::eco_new { $inst getName }]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $::eco_new {
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        eco_touch $net
      }
    }
  }
  check_placement -verbose
  puts "top eco: $fill_removed fill cells taken out around [llength $insts] new cells"
}

eco_legalize $::eco_new

# BRANCH DELAY
# The new gate's branch is a twin of the old one's path to the moved registers, with fewer loads, so
# it runs early. The twin nearest the gate takes the buffer whose estimated arrival at the moved
# registers comes nearest the arrival that they had before; the same estimate serves both.
if {$moving} {
  estimate_parasitics -placement
  report_eco_arrivals "placed"
  set eco_branch_sizes {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set sized [eco_inst [lindex $::eco_branch_buffers 0]]
  set best {}
  foreach master_name $eco_branch_sizes {
    $sized swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set mean [lindex [eco_arrivals] 1]
    set miss [expr {abs($mean - $::eco_mean_before)}]
    puts [format "top eco branch: %s first gives a mean of %.1f ps" $master_name $mean]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $master_name $miss]
    }
  }
  $sized swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts "top eco branch: [lindex $best 0] first"
  eco_legalize [list $sized]
  estimate_parasitics -placement
  report_eco_arrivals "sized"
  report_corner_slack "eco sized" top
}

# HOLD
# The moved registers share less of their clock path with their neighbours in the scan chains, so
# each shift path from a moved register whose hold slack is under the margin gets a buffer at the
# scan input that it feeds. The margin is in ps.
if {$moving} {
  set eco_hold_margin 12
  set eco_hold_buffer BUFx2_ASAP7_75t_R
  set hold_buffers {}
  set moved_cells [lmap name $::eco_moved_registers { get_cells $name }]
  foreach path [find_timing_paths -from $moved_cells -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $eco_hold_margin] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "SI"} {
      continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $end]]
    lassign [$flop getLocation] x y
    set index [expr {[llength $hold_buffers] + 1}]
    set inst [insert_buffer -load_pins $end -buffer_cell $eco_hold_buffer -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    if {[catch {$inst getName}]} {
      set inst [sta::sta_to_db_inst $inst]
    }
    lappend ::eco_new $inst
    lappend hold_buffers $inst
    puts [format "top eco hold: %s at %+.1f ps gets %s" [get_full_name $end] [get_property $path slack] [$inst getName]]
  }
  if {[llength $hold_buffers] > 0} {
    global_connect
    eco_legalize $hold_buffers
  }
}
estimate_parasitics -placement
report_corner_slack "eco placed" top

# ROUTING
# Each touched net loses its wires and is routed again, on the layers of the first routing.
set_routing_layers -signal [join $top_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_layers -] $top_layer_adjustment
global_route -start_incremental
set rerouted 0
dict for {name _} $::eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/top_eco_congestion.rpt
puts "top eco: [dict size $::eco_nets] nets routed again, $rerouted of which had wires"
estimate_parasitics -global_routing
report_corner_slack "eco global route" top

set antenna_nets [check_antennas -report_file $out/top_eco_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  set antenna_nets [check_antennas -report_file $out/top_eco_antennas.rpt]
}
puts "top eco: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# FILL
filler_placement $fill_cells
check_placement -verbose

detailed_route -output_drc $out/top_eco_drc.rpt -bottom_routing_layer [lindex $top_layers 0] \
  -top_routing_layer [lindex $top_layers 1] -verbose 1
global_connect

set antenna_nets [check_antennas -report_file $out/final_antennas.rpt]
puts "top eco final: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
set unbuffered [unbuffered_inputs]
if {[llength $unbuffered] > 0} {
  error "inputs without a buffer: [join [lmap port $unbuffered { get_name $port }]]"
}

# OUTPUTS
save_stage final
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v
puts "top eco final: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $names_before}] more than at the start"

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$moving} {
  report_eco_arrivals "final"
}
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack final top
report_top_clock final clk
