source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set level [string map {pdec_ {}} $design]
read_db $out/${level}_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A port's own net, split from the other ports that synthesis may have tied to it.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$::design has no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A clock pin's domain is the port that its net leads back to through
# buffers, inverters and clock gates.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

# Flops in the fan-in of a net, through at most depth cells of logic.
proc source_flops {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[source_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $flops
}

# The one flop that a net feeds, along nets of a single load through at most
# depth cells of logic.
proc next_flop {net depth} {
  while {$net ne "NULL" && $depth >= 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_flop $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr depth -1
  }
  return ""
}

proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# SWAP
set scan_en [port_net scan_en]
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain twin} $scan_swaps {
    if {[string match $plain* $name]} {
      set master [$db findMaster [string cat $twin [string range $name [string length $plain] end]]]
      if {$master eq "NULL"} {
        error "no scan twin for $name"
      }
      lappend swapped [list $inst $master]
    }
  }
}
foreach entry $swapped {
  lassign $entry inst master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
}
puts "scan: [llength $swapped] flops swapped"

# CLOCK GATE TEST ENABLES
# Gates whose test enable synthesis tied low are opened by scan_en, so that
# every chain shifts whatever the enables hold.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tie ""
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tie [$driver getInst]
    $enable disconnect
  }
  $enable connect $scan_en
  incr opened
  if {$tie ne ""} {
    remove_if_unloaded $tie
  }
}
puts "scan: $opened clock gate test enables on scan_en"
global_connect

# FIRST PLACEMENT
global_placement -density [set ${level}_density]

# FLOPS BY DOMAIN
set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  dict set domain_of [$inst getName] $domain
  dict lappend flops $domain $inst
}
dict for {domain members} $flops {
  puts "scan: domain '$domain' [llength $members] flops"
}

# SYNCHRONIZERS
# A flop that takes its data from a flop of another domain, within a reset
# gate or two, is a synchronizer's first stage or a crossing's capture flop.
# Where it feeds a single flop, that flop follows it in the chain, so that its
# output reaches no third flop. No chain ends on one.
set first_stage [dict create]
set follower [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $domain_of [$inst getName]]} {
    continue
  }
  set domain [dict get $domain_of [$inst getName]]
  set foreign 0
  foreach source [source_flops [[$inst findITerm D] getNet] 2] {
    if {[clock_domain [[$source findITerm CLK] getNet]] ne $domain} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  dict set first_stage [$inst getName] 1
  set next [next_flop [[$inst findITerm QN] getNet] 2]
  if {$next ne "" && [dict exists $domain_of [$next getName]] && [dict get $domain_of [$next getName]] eq $domain} {
    dict set follower [$inst getName] $next
  }
}
puts "scan: [dict size $first_stage] synchronizer first stages, [dict size $follower] paired"

# TILE SEGMENTS
# A tile chain at the top is led by a segment of the top's flops nearest the
# tile's scan input, so that the clk chains come out about equally long.
set segment_domain ""
set segment_flops 0
if {[info exists scan_tile_segment($design)]} {
  lassign $scan_tile_segment($design) segment_domain segment_flops
}
set anchors {}
if {$segment_flops > 0} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match {scan_in*} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
      if {[llength $bterms] != 1 || ![regexp {^scan_in\[(\d+)\]$} [[lindex $bterms 0] getName] -> index]} {
        error "[$inst getName] [[$iterm getMTerm] getName] is not on a scan_in port"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "[$inst getName] [[$iterm getMTerm] getName] has no location"
      }
      lappend anchors [list $index $iterm $x $y]
    }
  }
  set anchors [lsort -integer -index 0 $anchors]
  puts "scan: [llength $anchors] tile chains led by $segment_flops $segment_domain flops each"
}

# STITCH
foreach {index domain} $scan_chains($design) {
  dict lappend chains_of $domain $index
}
set stitched 0
dict for {domain indices} $chains_of {
  if {![dict exists $flops $domain]} {
    error "no scan flops on clock $domain"
  }
  set units {}
  set followers [dict create]
  foreach inst [dict get $flops $domain] {
    if {[dict exists $follower [$inst getName]]} {
      dict set followers [[dict get $follower [$inst getName]] getName] 1
    }
  }
  foreach inst [dict get $flops $domain] {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend members [dict get $follower [$inst getName]]
    }
    lappend units [list $members $band $key]
  }
  set units [lsort -integer -index 1 [lsort -integer -index 2 $units]]

  # Each segment in turn takes its nearest free flop until all are full.
  # Synchronizer stages stay on the top's own chains.
  if {$domain eq $segment_domain && [llength $anchors] > 0} {
    set free {}
    foreach unit $units {
      set members [lindex $unit 0]
      if {[llength $members] == 1 && ![dict exists $first_stage [[lindex $members 0] getName]]} {
        lassign [[lindex $members 0] getLocation] x y
        lappend free [list [lindex $members 0] $x $y]
      }
    }
    set nearest {}
    set filled {}
    foreach anchor $anchors {
      lassign $anchor index iterm ax ay
      set ranked {}
      foreach candidate $free {
        lassign $candidate inst x y
        lappend ranked [list $inst [expr {abs($x - $ax) + abs($y - $ay)}]]
      }
      lappend nearest [lsort -integer -index 1 $ranked]
      lappend filled {}
    }
    set taken [dict create]
    set position [lrepeat [llength $anchors] 0]
    set growing 1
    while {$growing} {
      set growing 0
      for {set slot 0} {$slot < [llength $anchors]} {incr slot} {
        if {[llength [lindex $filled $slot]] >= $segment_flops} {
          continue
        }
        set ranked [lindex $nearest $slot]
        set at [lindex $position $slot]
        while {$at < [llength $ranked] && [dict exists $taken [lindex $ranked $at 0]]} {
          incr at
        }
        if {$at == [llength $ranked]} {
          error "too few $domain flops for the tile segments"
        }
        set inst [lindex $ranked $at 0]
        dict set taken $inst $slot
        lset filled $slot end+1 $inst
        lset position $slot [expr {$at + 1}]
        set growing 1
      }
    }

    # Each segment is walked back from the tile pin, nearest flop first, and
    # shifts toward it.
    for {set slot 0} {$slot < [llength $anchors]} {incr slot} {
      lassign [lindex $anchors $slot] index iterm x y
      set left [lindex $filled $slot]
      set order {}
      while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set at 0
        foreach inst $left {
          lassign [$inst getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $at
            set best_distance $distance
          }
          incr at
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        set order [linsert $order 0 $inst]
        lassign [$inst getLocation] x y
      }

      set previous [port_net "scan_in\[$index\]"]
      $iterm disconnect
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }
      $iterm connect $previous
      puts "scan: chain $index on $domain, [llength $order] flops ahead of [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      incr stitched [llength $order]
    }
    set units [lmap unit $units {
      expr {[dict exists $taken [lindex $unit 0 0]] ? [continue] : $unit}
    }]
  }

  set count [llength $indices]
  set total [llength $units]
  set part -1
  foreach index $indices {
    incr part
    set slice [lrange $units [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    for {set last [expr {[llength $slice] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stage [[lindex $slice $last 0 end] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "every flop of chain $index is a synchronizer's first stage"
    }
    set slice [concat [lreplace $slice $last $last] [list [lindex $slice $last]]]
    set order {}
    foreach unit $slice {
      lappend order {*}[lindex $unit 0]
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties the chain's output low, through a buffer or straight.
    set port [port_net "scan_out\[$index\]"]
    foreach iterm [$port getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_if_unloaded $inst
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $index on $domain, [llength $order] flops"
    incr stitched [llength $order]
  }
}

# SCAN ENABLE TREE
# Loads are grouped in location order, a buffer to each group, level by level
# until the port drives no more than one group.
set level_loads {}
foreach iterm [$scan_en getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set band [expr {int($y / ($scan_band * $dbu))}]
  lappend level_loads [list $iterm $band [expr {$band % 2 ? -$x : $x}]]
}
set depth 0
while {[llength $level_loads] > $scan_enable_fanout} {
  set level_loads [lsort -integer -index 1 [lsort -integer -index 2 $level_loads]]
  set next {}
  for {set start 0} {$start < [llength $level_loads]} {incr start $scan_enable_fanout} {
    set group [lrange $level_loads $start [expr {$start + $scan_enable_fanout - 1}]]
    set name "scan_en_buffer_${depth}_[llength $next]"
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    set band [expr {int($y / ($scan_band * $dbu))}]
    lappend next [list [$buffer findITerm A] $band [expr {$band % 2 ? -$x : $x}]]
  }
  set level_loads $next
  incr depth
}
puts "scan: scan_en buffered in $depth levels, [llength $level_loads] loads on the port"

# TIES LEFT OVER
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    remove_if_unloaded $inst
  }
}
global_connect

if {$stitched != [llength $swapped]} {
  puts "scan: $stitched of [llength $swapped] swapped flops are on a chain"
}
save_stage ${level}_scan
