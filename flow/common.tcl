source [file join [file dirname [info script]] settings.tcl]

set out $::env(LAYOUT_DIR)
file mkdir $out

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
}

proc corner_libraries {corner} {
  set code [dict get $::corner_names $corner]
  set files {}
  foreach vt {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] kind date
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${code}_nldm_${date}.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  lappend files $::sram_lib
}

proc read_corner {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Width and height of the row site in microns.
proc site_size {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $::site]
    if {$row_site ne "NULL"} {
      return [list [expr {[$row_site getWidth] / double($dbu)}] [expr {[$row_site getHeight] / double($dbu)}]]
    }
  }
  error "no site $::site"
}

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

# Offset of the first strap that leaves equal margins at both ends of a span,
# for straps in pairs of the two nets.
proc centred_offset {span pitch width spacing} {
  set pair [expr {$width + $spacing}]
  set count [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  expr {($span - $pair - ($count - 1) * $pitch) / 2}
}

# The worst drop in a voltage file of analyze_power_grid, against its budget.
proc report_drop {net file volts budget} {
  set stream [open $file]
  gets $stream
  set worst 0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, $net eq "VDD" ? $volts - $voltage : $voltage)}]
  }
  close $stream
  puts [format "IR %s %.2f mV, %.2f%% of %.2f V (budget %.1f%%)" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $volts}] $volts $budget]
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Worst setup and hold slack of each corner, in ps.
proc report_corner_slack {stage {level tile}} {
  set scenes [sta::scenes]
  foreach scene $scenes {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set label [expr {[llength $scenes] > 1 ? "$stage [$scene name]" : $stage}]
    puts [format "%s %s: setup %+.1f ps, hold %+.1f ps" $level $label $setup $hold]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Earliest, mean and latest clock arrival at the flops, each midway between
# its early and late arrival, in ps; for a session with one corner.
proc report_flop_clock {stage clock} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "tile %s: %s at %d flops from %.1f to %.1f ps, mean %.1f, skew %.1f ps" $stage $clock \
    [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Inputs with a load that is neither a buffer nor an inverter.
proc unbuffered_inputs {} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Every input gets a held buffer of its own, and repair may rebuild the logic
# behind a buffer that placement gave it, so this runs again after each repair.
proc buffer_inputs {stage} {
  set unbuffered [unbuffered_inputs]
  foreach port $unbuffered {
    set name [string map {[ _ ] {}} [get_name $port]]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::input_buffer \
      -buffer_name ${name}_input -net_name ${name}_input]
    set_dont_touch $buffer
  }
  puts "top $stage: [llength $unbuffered] inputs buffered"
}

# The via arrays from the M1 rails end 2 nm past their outer cuts on M2, and
# a signal via diagonally beside such a cut then needs 30 nm where the kit's
# deck allows 27 against a cut with a 5 nm end-cap (V1.S.3). Each array gets a
# cap of M2 that reaches 6 nm past its outer cuts.
proc cap_rail_vias {} {
  set block [ord::get_db_block]
  set m2 [[ord::get_db_tech] findLayer M2]
  set reach [expr {round(0.006 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        set cuts [lmap shape [$via getBoxes] {
          expr {[[$shape getTechLayer] getName] eq "V1" ? $shape : [continue]}
        }]
        set left [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]]
        set right [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]]
        set bottom [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]
        set top [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $m2 [expr {$x + $left - $reach}] [expr {$y + $bottom}] \
          [expr {$x + $right + $reach}] [expr {$y + $top}] STRIPE
        incr count
      }
    }
  }
  return $count
}

# Clock arrivals are read with the derates off, which gives the midpoint of
# the early and late arrival at the slow corner while both corners are loaded.
proc without_derates {script} {
  unset_timing_derate
  uplevel 1 $script
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Clock arrival at the top's flops, or at the SRAMs' clock pins, in ps.
proc top_flop_arrivals {clock {kind flops}} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {([get_property $cell ref_name] eq $::sram_master) != ($kind eq "srams")} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  lsort -real $times
}

proc tile_clock_pins {} {
  lmap inst [get_cells -hierarchical -filter "ref_name == pdec_tile"] {
    get_pins -of_objects $inst -filter "lib_pin_name == clk"
  }
}

# Clock arrival at the top's flops and at the tiles' flops, the latter as the
# arrival at each tile's pin plus the tile's own insertion from its slow view.
proc report_top_clock {stage clock} {
  without_derates { report_top_arrivals $stage $clock }
}

proc report_top_arrivals {stage clock} {
  set flops [top_flop_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "top %s: %s at %d top flops from %.1f to %.1f ps, mean %.1f" $stage $clock \
    [llength $flops] [lindex $flops 0] [lindex $flops end] $mean]
  set srams [top_flop_arrivals $clock srams]
  if {[llength $srams] > 0} {
    puts [format "top %s: %s at %d SRAMs from %.1f to %.1f ps" $stage $clock [llength $srams] \
      [lindex $srams 0] [lindex $srams end]]
  }
  set earliest [lindex $flops 0]
  set latest [lindex $flops end]
  lassign $::tile_clock_insertion tile_first tile_mean tile_last
  foreach pin [tile_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "top %s: %s %.1f ps, its flops about %.1f ps" $stage [get_full_name $pin] $arrival \
      [expr {$arrival + $tile_mean}]]
    set earliest [expr {min($earliest, $arrival + $tile_first)}]
    set latest [expr {max($latest, $arrival + $tile_last)}]
  }
  puts [format "top %s: %s skew %.1f ps at the flops of both levels, latest flop %.1f ps (target %d +- %d)" \
    $stage $clock [expr {$latest - $earliest}] $latest $::top_clock_target $::top_clock_tolerance]
}

# Cells and use of each sram_port strip.
proc report_sram_strips {stage} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area 0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr count
      }
    }
    set box_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    puts [format "top %s: %s %d cells, %.1f%% of its area" $stage [$region getName] $count [expr {100 * $area / $box_area}]]
  }
}

# Drivers of every clock net: the tree's buffers, its gates and the delay cells.
proc clock_tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [set driver [$net getFirstOutput]] ne "NULL"} {
      lappend cells [get_cells [[$driver getInst] getName]]
    }
  }
  return $cells
}
