set stages {top_floorplan top_pdn top_scan top_place top_cts top_route final}
if {[info exists ::env(CELLS_STAGES)]} {
  set stages $::env(CELLS_STAGES)
}
set dir $::env(LAYOUT_DIR)
set report ""
if {[info exists ::env(CELLS_REPORT)]} {
  set report $::env(CELLS_REPORT)
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}
}

# STAGE INSTANCE SETS
foreach stage $stages {
  if {![file exists $dir/$stage.odb]} {
    error "layout cells: $dir/$stage.odb is missing"
  }
}
set present [dict create]
set index 0
foreach stage $stages {
  ord::clear
  read_db $dir/$stage.odb
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    # A name that was absent at some stage counts from the stage after its
    # last absence, since repairs may take a name again.
    if {![dict exists $present $name] || [lindex [dict get $present $name] 1] != $index - 1} {
      dict set present $name [list $index $index]
    } else {
      dict set present $name [list [lindex [dict get $present $name] 0] $index]
    }
    if {[lindex [dict get $present $name] 0] == $index
        && [regexp {^(load_slew|max_length|split|fanout|wire)(\d+)$} $name -> kind number]} {
      lappend design_rule_numbers($stage) $number
    }
    incr count
  }
  set stage_count($stage) $count
  puts [format "layout cells: %-14s %7d cells" $stage $count]
  incr index
}
set last [expr {[llength $stages] - 1}]
set first_stage [lindex $stages 0]
set last_stage [lindex $stages end]
if {$stage_count($first_stage) == 0 || $stage_count($last_stage) == 0} {
  error "layout cells: a stage database holds no cells"
}

# The router's repairs number their cells from one counter, so at a stage
# with design-rule cells of its own, a rebuffer numbered below them was made
# by the timing-driven placement before that repair ran.
foreach stage $stages {
  if {[info exists design_rule_numbers($stage)]} {
    set placement_bound($stage) [tcl::mathfunc::min {*}$design_rule_numbers($stage)]
    puts "layout cells: $stage design-rule cells from number $placement_bound($stage)"
  }
}

# ADDED CELLS
# The last stage's database stays loaded for the tracing below.
set block [ord::get_db_block]
set added [dict create]
set original 0
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} {
    continue
  }
  lassign [dict get $present [$inst getName]] first final_index
  if {$final_index != $last} {
    error "layout cells: [$inst getName] is not in the final set"
  }
  if {$first == 0} {
    incr original
  } else {
    dict set added [$inst getName] [lindex $stages $first]
  }
}
set removed [expr {$stage_count($first_stage) - $original}]
puts "layout cells: [dict size $added] added, $removed of ${first_stage}'s cells removed, net [expr {$stage_count($last_stage) - $stage_count($first_stage)}]"

# NET TRACING
proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      set iterm
    } else {
      continue
    }
  }
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1}
}

proc is_added {inst} {
  dict exists $::added [$inst getName]
}

proc added_repeater {inst} {
  expr {[is_added $inst] && [is_repeater $inst]}
}

# The net that an added repeater tree hangs from: up through added repeaters
# to the first net whose driver is a port or a cell of another kind.
proc tree_root {inst} {
  set net [[lindex [signal_iterms $inst in] 0] getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![added_repeater [$driver getInst]]} {
      return $net
    }
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
  }
  return $net
}

# Sinks below a net, through added repeaters.
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[added_repeater $inst]} {
        set output [[lindex [signal_iterms $inst out] 0] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# UNITS
# Synthesis names only registers, clock gates and blocks by their RTL
# hierarchy, so a net of generic cells takes the unit of the nearest named
# cells, first through its driver's fan-in and then through its loads.
proc name_unit {name} {
  set name [plain $name]
  if {[regexp {^slice\[(\d+)\]\.tile(/|$)} $name]} {
    return tiles
  }
  if {[regexp {^slice\[(\d+)\]\.(port|port_clock|clock)\.} $name]} {
    return sram_port
  }
  if {[regexp {^(ingress|scheduler|egress|registers|counters|bist)[._]} $name -> unit]} {
    return [dict get {ingress ingress scheduler scheduler egress egress registers apb counters counters bist mbist} $unit]
  }
  if {[regexp {^(core_reset|apb_reset|tile_rst_n|core_rst)} $name]} {
    return resets
  }
  return ""
}

proc inst_unit {inst} {
  if {[$inst getMaster] eq $::tile_master} {
    return tiles
  }
  if {[$inst getMaster] eq $::sram} {
    return sram
  }
  name_unit [$inst getName]
}

proc port_unit {name} {
  foreach {pattern unit} {
    s_axis_* ingress m_axis_* egress apb_* apb pclk apb presetn resets rst_n resets clk clock
    scan_* scan test_mode scan
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ports
}

proc cone_unit {start direction} {
  set seen [dict create]
  set front [list $start]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set units [dict create]
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set unit [inst_unit $inst]
      if {$unit ne ""} {
        dict incr units $unit
        continue
      }
      foreach iterm [signal_iterms $inst [expr {$direction eq "up" ? "in" : "out"}]] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {$direction eq "up"} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend next [$driver getInst]
          }
          foreach bterm [$net getBTerms] {
            dict incr units [port_unit [$bterm getName]]
          }
        } else {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
          foreach bterm [$net getBTerms] {
            dict incr units [port_unit [$bterm getName]]
          }
        }
      }
      if {[llength $next] > 400} {
        break
      }
    }
    if {[dict size $units]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    }
    set front $next
  }
  return other
}

proc net_source_unit {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_unit [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return other
  }
  cone_unit [$driver getInst] up
}

proc load_unit {load} {
  if {[string match *dbBTerm* $load]} {
    return [port_unit [$load getName]]
  }
  set inst [$load getInst]
  if {[$inst getMaster] in [list $::tile_master $::sram]} {
    return [inst_unit $inst]
  }
  cone_unit $inst down
}

set tile_master [[ord::get_db] findMaster pdec_tile]
set sram [[ord::get_db] findMaster fakeram7_64x256]

# CLASSES
# The name prefix gives the step that made a cell; the stage, the port nets
# and the clock nets settle the rest.
proc tree_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc drives_port {inst pattern} {
  set net [[lindex [signal_iterms $inst out] 0] getNet]
  foreach load [tree_loads $net] {
    if {[string match *dbBTerm* $load] && [string match $pattern [$load getName]]} {
      return 1
    }
  }
  return 0
}

proc classify {inst stage} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set output [lindex [signal_iterms $inst out] 0]
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  if {[string match TIE* $master]} {
    return tie
  }
  if {[regexp {^(clkbuf|clk_delay|sram_clock_)} $name] || [regexp {_delay\d*$} $name]
      || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[regexp {^(scan_en_buffer|scan_out_buffer)} $name]} {
    return scan
  }
  if {[is_repeater $inst]} {
    set root [tree_root $inst]
    if {[tree_port $root] eq "scan_en"} {
      return scan
    }
    if {[drives_port $inst scan_out*]} {
      return scan
    }
  }
  if {[string match test_mode_row* $name]} {
    return test_mode
  }
  if {[regexp {_input\d*$} $name] || [regexp {^(input|output)\d+$} $name]} {
    return port
  }
  if {[regexp {^(load_slew|fanout|split)} $name]} {
    return design_rule
  }
  if {[regexp {^(max_length|wire)\d} $name]} {
    return long_wire
  }
  if {[regexp {^rebuffer(\d+)$} $name -> number] && [info exists ::placement_bound($stage)]
      && $number < $::placement_bound($stage)} {
    return placement
  }
  if {[regexp {^(rebuffer|remap|clone|gate_clone|buffer)} $name]} {
    return setup
  }
  return unclassified
}

set class_names {
  clock       "clock tree"
  hold        "hold repair"
  design_rule "slew, load and fanout repair"
  long_wire   "long-wire buffers"
  placement   "buffering within timing-driven placement"
  setup       "setup repair"
  tie         "tie cells"
  scan        "scan enable tree and scan outputs"
  test_mode   "test mode chain"
  port        "port buffers"
  unclassified unclassified
}
set counts [dict create]
foreach {class label} $class_names {
  dict set counts $class 0
}
set classes [dict create]
set by_stage [dict create]
set by_master [dict create]
dict for {name stage} $added {
  set inst [$block findInst $name]
  set class [classify $inst $stage]
  dict set classes $name $class
  dict incr counts $class
  dict incr by_stage "$class $stage"
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} cell
  dict incr by_master "$class $cell"
  if {$class eq "unclassified"} {
    puts "layout cells: unclassified [plain $name] [[$inst getMaster] getName] from $stage"
  }
}

# NETS SERVED
# Every added repeater is charged to the original net that its tree hangs
# from, and that net to its source unit and the units of its loads.
set trees [dict create]
dict for {name class} $classes {
  set inst [$block findInst $name]
  if {![is_repeater $inst]} {
    continue
  }
  dict lappend trees [tree_root $inst] $name
}
set by_route [dict create]
set by_kind [dict create]
set by_unit [dict create]
set net_count [dict create]
dict for {root members} $trees {
  set loads [tree_loads $root]
  set source [net_source_unit $root]
  set sinks [dict create]
  foreach load $loads {
    dict incr sinks [load_unit $load]
  }
  set sink_units [lsort [dict keys $sinks]]
  set port [tree_port $root]
  set fanout [llength $loads]
  if {$port eq "scan_en"} {
    set kind "scan enable"
  } elseif {[$root getSigType] eq "CLOCK" || $port in {clk pclk}} {
    set kind "clock nets"
  } elseif {$source eq "ingress" && "sram_port" in $sink_units} {
    set kind "ingress word along the spine to the write buffers"
  } elseif {$source eq "sram" || "sram" in $sink_units} {
    set kind "SRAM pins in the strips"
  } elseif {$source eq "tiles" && "egress" in $sink_units} {
    set kind "tile result buses to the egress"
  } elseif {"tiles" in $sink_units} {
    set kind "nets into the tile pins"
  } elseif {$source eq "tiles"} {
    set kind "other nets from the tile pins"
  } elseif {$fanout > 32} {
    set kind "nets of over 32 loads"
  } elseif {$sink_units ne [list $source]} {
    set kind "other nets between units"
  } else {
    set kind "other nets within a unit"
  }
  set route "$source to [join $sink_units {, }]"
  foreach name $members {
    set class [dict get $classes $name]
    dict incr by_route "$route|$class"
    dict incr by_kind "$kind|$class"
    dict incr by_unit "$source|$class"
  }
  dict incr net_count $kind
}

# TABLES
puts ""
puts [format "%-46s %7s   %s" class cells "by stage"]
set total 0
foreach {class label} $class_names {
  set count [dict get $counts $class]
  incr total $count
  set split {}
  foreach stage [lrange $stages 1 end] {
    if {[dict exists $by_stage "$class $stage"]} {
      lappend split "[string map {top_ {}} $stage] [dict get $by_stage "$class $stage"]"
    }
  }
  puts [format "%-46s %7d   %s" $label $count [join $split {, }]]
}
puts [format "%-46s %7d" "total added" $total]
puts [format "%-46s %7d" "removed from synthesis" $removed]
puts [format "%-46s %7d" "net growth" [expr {$total - $removed}]]

puts ""
puts "cells by class and master"
foreach key [lsort [dict keys $by_master]] {
  puts [format "  %-14s %-10s %6d" {*}$key [dict get $by_master $key]]
}

proc print_split {title table} {
  puts ""
  puts $title
  set rows [dict create]
  set cell [dict create]
  dict for {key count} $table {
    lassign [split $key |] row class
    dict incr rows $row $count
    dict set cell $row $class $count
  }
  foreach {row count} [lsort -stride 2 -index 1 -integer -decreasing $rows] {
    set parts {}
    dict for {class value} [dict get $cell $row] {
      lappend parts "$class $value"
    }
    puts [format "  %6d  %-60s %s" $count $row [join $parts {, }]]
  }
}
print_split "repeaters by the source unit of the original net" $by_unit
print_split "repeaters by the original net's source and load units" $by_route
print_split "repeaters by net kind" $by_kind
dict for {kind count} $net_count {
  puts "layout cells: $count nets of kind '$kind'"
}

if {$report ne ""} {
  set stream [open $report w]
  dict for {name class} $classes {
    set inst [$block findInst $name]
    puts $stream [join [list [plain $name] [[$inst getMaster] getName] [dict get $added $name] $class] \t]
  }
  close $stream
}

# BALANCE
if {$total != [dict size $added]} {
  error "layout cells: classes hold $total cells, [dict size $added] were added"
}
set growth [expr {$stage_count($last_stage) - $stage_count($first_stage)}]
if {$total - $removed != $growth} {
  error "layout cells: added less removed is [expr {$total - $removed}], the stages differ by $growth"
}
puts "layout cells: [dict get $counts unclassified] unclassified"
