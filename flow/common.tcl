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

proc read_corner {corner} {
  set code [dict get $::corner_names $corner]
  foreach vt {R L SL} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $family _] kind date
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${code}_nldm_${date}.lib.gz
    }
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  read_liberty $::sram_lib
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
