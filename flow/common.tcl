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
proc report_corner_slack {stage} {
  set scenes [sta::scenes]
  foreach scene $scenes {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set label [expr {[llength $scenes] > 1 ? "$stage [$scene name]" : $stage}]
    puts [format "tile %s: setup %+.1f ps, hold %+.1f ps" $label $setup $hold]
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
