source [file join [file dirname [info script]] common.tcl]

read_db $out/top_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M5 and M6 feed the top's own rows, and M7 crosses the tiles' M6 supply pins.
# The bumps stand in a checkerboard of VDD and VSS. A strap of each net runs
# under every bump column on M9 and every bump row on M8, the two closer than a
# bump is wide, so that each bump lands on a strap of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_bump [expr {$bump_pitch / 2 - $bump_strap_pair / 2}]

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
  -pitch $top_m5_pitch -offset [expr {$top_m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $top_m6_width -spacing $top_m6_spacing \
  -pitch $top_m6_pitch -offset [expr {$top_m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $top_m7_width -spacing $top_m7_spacing \
  -pitch $top_m7_pitch -offset [expr {$top_m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $top_m8_width -spacing [expr {$bump_strap_pair - $top_m8_width}] \
  -pitch $bump_pitch -offset [expr {$first_bump - $core_y}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $top_m9_width -spacing [expr {$bump_strap_pair - $top_m9_width}] \
  -pitch $bump_pitch -offset [expr {$first_bump - $core_x}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The cut pitches keep pdngen's via arrays to the kit's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# TILES
# The core straps stop a halo short of each tile, since an M6 strap that ran
# up to the pin edge closed the tile's M6 pins at its height to the router.
define_pdn_grid -name tiles -macro -cells pdec_tile -grid_over_pg_pins -halo $top_macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMS
# M5 straps over each SRAM reach down to its M4 supply pins and up to M7.
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary -halo 0
add_pdn_stripe -grid srams -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
  -pitch $top_m5_pitch -offset [expr {$top_m5_pitch / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
puts "top grid: [cap_rail_vias] rail vias capped on M2"

save_stage top_pdn
