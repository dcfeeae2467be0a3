source [file join [file dirname [info script]] common.tcl]

read_db $out/tile_place.odb
read_corners $tile_repair_corners
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $tile_layers -] -clock [join $tile_clock_layers -]

# CLOCK TREE
# The platform prices clock wire at about 51 ohm/um, which is far above the M5
# and M6 that the trunks are routed on.
set_wire_rc -clock -layer $clock_wire_layer
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INPUT BUFFERS
# Every input that switches must meet a buffer or an inverter first. Those
# that don't get one here, and repair keeps it. The names leave out the bus
# brackets, which a SPEF would read as an index and then not find the cell.
set unbuffered [unbuffered_inputs]
foreach port $unbuffered {
  set name [string map {[ _ ] {}} [get_name $port]]
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $input_buffer \
    -buffer_name ${name}_input -net_name ${name}_input]
  set_dont_touch $buffer
}
puts "tile cts: [llength $unbuffered] inputs buffered"

# REPAIR
estimate_parasitics -placement
report_corner_slack "cts before repair"
repair_timing -setup_margin $tile_setup_margin -hold_margin $tile_hold_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack cts
foreach corner $tile_repair_corners {
  puts [format "tile cts %s: mean clock arrival %.1f ps (budget %d ps)" $corner \
    [mean_clock_arrival clk $corner] $tile_clock_latency]
}

save_stage tile_cts
