source [file join [file dirname [info script]] common.tcl]

read_db $out/top_place.odb
read_corners $top_repair_corners
foreach corner $top_repair_corners {
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $top_layers -] -clock [join $top_clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_sinks_of {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne "" ? $iterm : [continue]}
  }
}

# The net that a clock net is buffered from, through buffers alone.
proc clock_root_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  return $net
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getMTerm] ne "NULL" && [llength [[$iterm getMTerm] getMPins]] > 0} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROOT CLOCK GATES
# The gates that feed the tiles' clock pins and the gates of the top's own
# units stand together at the centre of the spine, so that the branches from
# there to the tiles are alike and an idle unit stops its whole branch.
set tile_master [[ord::get_db] findMaster pdec_tile]
set tile_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lappend tile_gates [$driver getInst]
}
set unit_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(slice\[\d+\]\.)?\w+_clock\.gate\.icg$} $name]} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] == 0} {
  error "no unit clock gate found"
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set index 0
foreach gate [concat $tile_gates $unit_gates] {
  set offset [expr {round((($index % 4) - 1.5) * 1.0 * $dbu)}]
  set row [expr {round(($index / 4 - 0.5) * 0.54 * $dbu)}]
  $gate setLocation [expr {$centre_x + $offset}] [expr {$centre_y + $row}]
  $gate setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach gate [concat $tile_gates $unit_gates] {
  $gate setPlacementStatus FIRM
}
puts "top cts: [llength $tile_gates] tile clock gates and [llength $unit_gates] unit clock gates at the spine centre"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them well before the top's flops. Their clock pins are taken off
# here and hung on the register tree once it stands.
set sram [[ord::get_db] findMaster $sram_master]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
set_propagated_clock [all_clocks]

# TRUNK
# The tree builder leaves one chain of buffers from the corner pin to the root
# point, and places it on the diagonal across the west column, in the gaps
# between the west SRAMs. The chain is moved onto the south band and up the
# spine centre instead. The first buffer stays at the pin and the last at the
# root point, the next goes to the foot of the spine, and the rest are spaced
# evenly up the spine. Every flop hangs below the chain, so its length moves
# all arrivals alike.
set trunk {}
set net [[$block findBTerm clk] getNet]
while {1} {
  set loads [clock_sinks_of $net]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend trunk $inst
  set net [[$inst findITerm Y] getNet]
}
if {[llength $trunk] < 3} {
  error "the clock trunk has [llength $trunk] buffers, too few to lay along the south band and the spine"
}
lassign [[lindex $trunk end] getLocation] spine_x root_y
set band_y [expr {round(($top_margin + $top_south_band / 2.0) * $dbu)}]
set climbing [lrange $trunk 2 end-1]
set step [expr {($root_y - $band_y) / double([llength $climbing] + 1)}]
[lindex $trunk 1] setLocation $spine_x $band_y
set index 1
foreach inst $climbing {
  $inst setLocation $spine_x [expr {round($band_y + $index * $step)}]
  incr index
}
detailed_placement
foreach inst $trunk {
  lassign [$inst getLocation] x y
  puts [format "top cts: trunk %s at %.1f %.1f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each SRAM takes the clock net of the nearest flop on its own root.
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [iterm_centre $iterm] sram_x sram_y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_root_of $net] ne $root} {
      continue
    }
    foreach sink [clock_sinks_of $net] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [iterm_centre $sink] x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register clock net on [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "top cts: %s on %s, %.1f um from its nearest flop" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Each SRAM clock pin gets a buffer of its own, since its load on a leaf net
# of the strip's flops pushed their clock slew over the limit.
set sram_index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"]] {
  if {![string match */clk [get_full_name $pin]]} {
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell $sram_clock_buffer -buffer_name sram_clock_$sram_index \
    -net_name sram_clock_$sram_index
  incr sram_index
}
puts "top cts: $sram_index SRAM clock pins buffered"

# PORT BUDGETS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE
# Case analysis holds scan_en, so repair sizes its tree for no slew, and one
# of its buffers drove 22 enables at 358 ps against 320. Every buffer of the
# tree that drives more than a few pins takes the stronger cell.
set strong [[ord::get_db] findMaster $scan_enable_strong_buffer]
set nets [list [[$block findBTerm scan_en] getNet]]
set resized 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    if {[llength [$output getITerms]] > 9 && [$inst getMaster] ne $strong} {
      $inst swapMaster $strong
      incr resized
    }
  }
}
puts "top cts: $resized scan_en buffers made stronger"

# INPUT BUFFERS
buffer_inputs cts

# TEST MODE
# Case analysis holds test_mode, so repair gives its tree no slew, and the
# north tiles' pins saw up to 364 ps against 320. A chain of buffers runs up
# the spine from the pin instead, one at each row of tiles, which drives the
# row's two tile pins across the spine.
set test_port [$block findBTerm test_mode]
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set iterm [$inst findITerm test_mode]
  lassign [iterm_centre $iterm] x y
  dict lappend rows [expr {round($y / (10.0 * $dbu))}] $iterm
}
set previous [$test_port getNet]
set index 0
foreach row [lsort -integer [dict keys $rows]] {
  set pins [dict get $rows $row]
  set sum_y 0
  foreach iterm $pins {
    incr sum_y [lindex [iterm_centre $iterm] 1]
  }
  set name test_mode_row_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $test_mode_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $buffer setLocation $centre_x [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  set_dont_touch [get_cells $name]
  set previous $net
  incr index
}
global_connect
puts "top cts: test_mode chained through $index buffers up the spine"

# ROOT DELAY
# The tree is held to the insertion that the neighbours on the same root
# match, so buffers go in at the clock pin until the top flops' mean reaches
# it. Routed arrivals come out 25 to 30 ps under this placement estimate,
# so the estimate is taken up to the target itself.
estimate_parasitics -placement
report_top_clock cts clk
set root_port [get_ports clk]
set root_location [list [expr {$top_margin + 1.0}] [expr {$top_margin + 1.0}]]
set root_buffers 0
without_derates {
  set flops [top_flop_arrivals clk]
  while {$root_buffers < 12 && [tcl::mathop::+ {*}$flops] / [llength $flops] < $top_clock_target} {
    insert_buffer -net [get_nets -of_objects $root_port] -buffer_cell $top_delay_buffer -location $root_location \
      -buffer_name clk_delay -net_name clk_delay
    estimate_parasitics -placement
    incr root_buffers
    set flops [top_flop_arrivals clk]
  }
}
puts "top cts: $root_buffers delay buffers at the clock pin"

# TILE BRANCHES
# The tree builder balances a tile's pin by the longest path in its view,
# which leaves the tile's flops on average ahead of the top's. Buffers ahead
# of each tile pin bring their mean up to the top flops' mean.
set tile_mean [lindex $tile_clock_insertion 1]
without_derates {
  set flops [top_flop_arrivals clk]
  set top_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  foreach pin [tile_clock_pins] {
    set name [string map {[ _ ] {} . _ / _ \\ {}} [get_full_name $pin]]
    set added 0
    while {$added < 8 && [get_property $pin arrival_max_rise] + $tile_mean < $top_mean - $top_tile_match} {
      insert_buffer -load_pins $pin -buffer_cell $top_delay_buffer -buffer_name ${name}_delay -net_name ${name}_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "top cts: %s %d delay buffers, %.1f ps" [get_full_name $pin] $added [get_property $pin arrival_max_rise]]
  }
}
detailed_placement
estimate_parasitics -placement
report_top_clock "cts branches" clk

# REPAIR
report_corner_slack "cts before repair" top
# The tree's cells and gates are held during repair, since resizing them
# spends skew on the top's flops that the tiles' flops cannot follow.
set tree_cells [clock_tree_cells]
set_dont_touch $tree_cells
repair_timing -setup -setup_margin $top_setup_margin -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -setup_margin $top_setup_margin -hold_margin $top_hold_margin
unset_dont_touch $tree_cells
puts "top cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
buffer_inputs "cts repaired"
report_sram_strips "cts hold"
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack cts top
report_top_clock "cts repaired" clk

save_stage top_cts
