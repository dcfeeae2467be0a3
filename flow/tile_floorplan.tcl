source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_kit
read_corner slow
read_verilog $::env(NETLIST)
link_design pdec_tile
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

# OUTLINE
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
lassign [site_size] site_width row_height

# The die keeps the aspect and the core the utilization, and the margins at
# the east and west edges take the difference.
set margins [expr {$tile_pin_margin + $tile_west_margin}]
set core_area [expr {$cell_area / $tile_utilization}]
set die_width [expr {($margins + sqrt($margins ** 2 + 4 * $core_area / $tile_aspect)) / 2}]
set core_width [snap [expr {$die_width - $margins}] $site_width]
set die_width [expr {$core_width + $margins}]
set die_height [snap [expr {$die_width * $tile_aspect}] $row_height]
set core_height $die_height
puts [format "tile outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 at %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_west_margin 0 [expr {$tile_west_margin + $core_width}] $die_height]
source $platform/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# MEMORY PINS
# Each mem_ pin takes the height of the SRAM pin that it faces, with the SRAM
# centred on the tile and its origin on the M4 track grid.
set sram [$db findMaster $sram_master]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_offset [snap [expr {($die_height - $sram_height) / 2}] $m4_pitch]
puts [format "SRAM origin %.3f um above the tile origin" $sram_offset]

suppress_message PPL 70
set memory_ports {}
foreach {port pin} $tile_mem_pins {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${port}(\\\[\[0-9\]+\\\])?$" $name -> index]} {
      continue
    }
    set mterm [$sram findMTerm $pin$index]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set y [expr {$sram_offset + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
    lappend memory_ports $name
  }
}

# OTHER PINS
set other_ports {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $memory_ports [$bterm getName]] < 0} {
    lappend other_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $other_ports -region right:*
place_pins -hor_layers $tile_pin_layers -ver_layers M5
puts "pins: [llength $memory_ports] facing the SRAM, [llength $other_ports] others"

save_stage tile_floorplan
