source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_kit
read_lef $::env(TILE_LEF)
read_corner slow
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design pdec_top
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc pin_centre_y {master pin} {
  set shape [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}
}

# MACROS
# Tiles in name order, each with the SRAM that its mem_rdata bus reaches.
set tile_master [$db findMaster pdec_tile]
set sram [$db findMaster $sram_master]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 2 * $top_tiles_per_column} {
  error "expected [expr {2 * $top_tiles_per_column}] tiles, found [llength $tiles]"
}
foreach tile $tiles {
  set net [[$tile findITerm {mem_rdata[0]}] getNet]
  set memory ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $sram} {
      set memory [$iterm getInst]
    }
  }
  if {$memory eq ""} {
    error "no SRAM drives [$tile getName]/mem_rdata\[0\]"
  }
  dict set memory_of $tile $memory
}

# OUTLINE
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_rise [expr {[pin_centre_y $tile_master {mem_rdata[0]}] - [pin_centre_y $sram {rd_out[0]}]}]
set tile_pitch [snap [expr {$tile_height + $top_tile_channel}] $top_grid]
lassign [site_size] site_width row_height

set west_tile_x [snap $top_margin $site_width]
set west_sram_x [snap [expr {$west_tile_x + $tile_width + $top_strip}] $site_width]
set east_sram_x [snap [expr {$west_sram_x + $sram_width + $top_spine_centre}] $site_width]
set east_tile_x [snap [expr {$east_sram_x + $sram_width + $top_strip}] $site_width]
set die_width [snap [expr {$east_tile_x + $tile_width + $top_margin}] $site_width]
set first_row_y [snap [expr {$top_margin + $top_south_band}] $top_grid]
set die_height [snap [expr {$first_row_y + ($top_tiles_per_column - 1) * $tile_pitch + $tile_height + $top_margin}] $row_height]
puts [format "top outline %.3f x %.3f um, tile pitch %.3f um (channel %.3f um)" \
  $die_width $die_height $tile_pitch [expr {$tile_pitch - $tile_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
source $platform/openRoad/make_tracks.tcl

# PLACE MACROS
# West tiles face the spine unchanged, the east column is mirrored. Each SRAM
# turns its pin edge to its tile, and its pins stand level with the tile's.
set index -1
foreach tile $tiles {
  incr index
  set column [expr {$index / $top_tiles_per_column}]
  set row [expr {$index % $top_tiles_per_column}]
  set y [expr {$first_row_y + $row * $tile_pitch}]
  set memory [dict get $memory_of $tile]
  if {$column == 0} {
    place_macro -macro_name [$tile getName] -location [list $west_tile_x $y] -orientation R0 -exact
    place_macro -macro_name [$memory getName] -location [list $west_sram_x [expr {$y + $sram_rise}]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location [list $east_tile_x $y] -orientation MY -exact
    place_macro -macro_name [$memory getName] -location [list $east_sram_x [expr {$y + $sram_rise}]] -orientation MY -exact
  }
  $tile setPlacementStatus FIRM
  $memory setPlacementStatus FIRM
}

# STRIPS
# The cells of each sram_port stay in the strip between its tile and SRAM.
foreach tile $tiles {
  set memory [dict get $memory_of $tile]
  set path [split [$memory getName] .]
  set port [join [lrange $path 0 end-$top_sram_port_levels] .].
  set tile_box [$tile getBBox]
  set sram_box [$memory getBBox]
  if {[$tile_box xMin] < [$sram_box xMin]} {
    set x1 [$tile_box xMax]
    set x2 [$sram_box xMin]
  } else {
    set x1 [$sram_box xMax]
    set x2 [$tile_box xMin]
  }
  set name strip_[string trim [regsub -all {[^A-Za-z0-9]+} [$tile getName] _] _]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 [$tile_box yMin] $x2 [$tile_box yMax]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $port [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "strip [$tile getName]: $members cells of $port"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo

# PINS
# The clock enters at the southwest corner and the other ports at the south
# end of the spine.
set spine_x1 [expr {$west_tile_x + $tile_width + $top_macro_halo}]
set spine_x2 [expr {$east_tile_x - $top_macro_halo}]
place_pin -pin_name clk -layer $top_clock_pin_layer -location [list $top_margin 0] -force_to_die_boundary
set other_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "clk"} {
    lappend other_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $other_ports -region bottom:[format %.3f $spine_x1]-[format %.3f $spine_x2]
place_pins -hor_layers {M4 M6} -ver_layers $top_pin_layers_vertical

save_stage top_floorplan
