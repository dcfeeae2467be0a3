source [file join [file dirname [info script]] common.tcl]

read_db $out/tile_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The straps stay on M5 and M6 so that M2 to M4 are free for the array's
# neighbour wiring. The M6 straps are the block's supply pins, which the top's
# M7 straps cross. The M1 rails between M5 straps take most of the drop, so
# both layers are centred on the core and no rail ends more than half a pitch
# beyond its last strap.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5_offset [centred_offset [expr {[$core dx] / double($dbu)}] $tile_m5_pitch $tile_m5_width $tile_m5_spacing]
set m6_offset [centred_offset [expr {[$core dy] / double($dbu)}] $tile_m6_pitch $tile_m6_width $tile_m6_spacing]

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_m5_width -spacing $tile_m5_spacing \
  -pitch $tile_m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $tile_m6_width -spacing $tile_m6_spacing \
  -pitch $tile_m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
puts "tile grid: [cap_rail_vias] rail vias capped on M2"

save_stage tile_pdn
