set check clock-tree
source [file join [file dirname [info script]] read_flat.tcl]

set clock clk
set latency_limit 600.0                ;# ps, corner pin to any flop
set skew_limit 100.0                   ;# ps, across both levels
set label "$design $corner"

# The mean arrival that the neighbours on the same root must match, in ps, and its tolerance
array set targets {slow {500.0 50.0} fast {320.0 40.0}}
if {![info exists targets($corner)]} {
  puts "FAIL clock-tree $label: no specified arrival for the corner $corner"
  exit 1
}
lassign $targets($corner) target tolerance

# TREE
# A built tree starts at one root buffer next to the port, so any other load on the port's net means there is none.
set port_net [get_nets -of_objects [get_ports $clock]]
set direct {}
foreach pin [get_pins -quiet -of_objects $port_net] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[get_property $pin direction] eq "input" && ![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    lappend direct $pin
  }
}
if {[llength $direct]} {
  puts "FAIL clock-tree $label: no clock tree, the $clock port drives [llength $direct] clock pins directly\
        ([get_full_name [lindex $direct 0]] among them)"
  exit 1
}
if {!$propagated} {
  puts "FAIL clock-tree $label: the clocks are not propagated"
  exit 1
}

# ARRIVALS
# Each flop's arrival is midway between its early and late arrival, from the port's edge at time 0.
# A flop that no clock reaches counts as unreached, and those on other clocks are left out.
set times {}
set unreached 0
set memories {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  # The SRAM's Liberty marks it a memory, not a macro
  set cell [get_lib_cells -of_objects [get_property $pin instance]]
  if {[get_property $cell is_memory]} {
    lappend memories [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    continue
  }
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {[llength $clocks] && $clock ni $clocks} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]} {
    incr unreached
    continue
  }
  lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
if {[llength $times] == 0} {
  puts "FAIL clock-tree $label: $clock reaches no flop"
  exit 1
}
set times [lsort -real -index 0 $times]
lassign [lindex $times 0] first first_pin
lassign [lindex $times end] last last_pin
set sum 0.0
foreach entry $times {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $times]}]
set skew [expr {$last - $first}]

# PORT REGISTERS
# The stream interfaces meet the neighbours' registers, so their own mean arrival is held to the same target.
array set arrival {}
foreach entry $times {
  set arrival([lindex $entry 1]) [lindex $entry 0]
}
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}
set interfaces {}
set input_ends [get_fanout -flat -endpoints_only -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]]
lappend interfaces s_axis [clock_pins [lsort -unique [lmap pin $input_ends {get_full_name [get_property $pin instance]}]]]
set output_starts [get_fanin -flat -startpoints_only -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]]
set output_pins {}
foreach pin $output_starts {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend output_pins [get_full_name $pin]
  }
}
lappend interfaces m_axis [lsort -unique $output_pins]
set port_means {}
foreach {interface pins} $interfaces {
  set found {}
  foreach pin $pins {
    if {[info exists arrival($pin)]} {
      lappend found $arrival($pin)
    }
  }
  if {[llength $found] == 0} {
    puts "FAIL clock-tree $label: no registers found at the $interface ports"
    exit 1
  }
  set port_mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
  lappend port_means $interface $port_mean
  puts [format "  %s port registers: %d, mean %.1f ps, from %.1f to %.1f ps" $interface [llength $found] $port_mean \
    [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

set tile_flops 0
foreach entry $times {
  incr tile_flops [string match {slice\[*\].tile/*} [lindex $entry 1]]
}
puts "  earliest [format %.1f $first] ps at $first_pin"
puts "  latest [format %.1f $last] ps at $last_pin"
if {[llength $memories]} {
  set memories [lsort -real $memories]
  puts [format "  %d SRAM clock pins from %.1f to %.1f ps, left out of the flops' figures" [llength $memories] \
    [lindex $memories 0] [lindex $memories end]]
}
puts "  [llength $times] flops, $tile_flops of them in tiles, $unreached without an arrival"

# LIMITS
set problems {}
if {$unreached} {
  lappend problems "$unreached flops have no arrival"
}
if {$last > $latency_limit} {
  lappend problems [format "insertion %.1f ps over %.0f" $last $latency_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
if {abs($mean - $target) > $tolerance} {
  lappend problems [format "mean %.1f ps off %.0f +-%.0f" $mean $target $tolerance]
}
foreach {interface port_mean} $port_means {
  if {abs($port_mean - $target) > $tolerance} {
    lappend problems [format "%s port registers' mean %.1f ps off %.0f +-%.0f" $interface $port_mean $target $tolerance]
  }
}
set band [format " (target %.0f +-%.0f)" $target $tolerance]
set band "$band, [join [lmap {interface port_mean} $port_means {format {%s %.1f ps} $interface $port_mean}] {, }]"
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "%s clock-tree %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), mean %.1f ps%s,\
  %d flops; parasitics %s%s" $verdict $label $last $latency_limit $skew $skew_limit $mean $band \
  [llength $times] $parasitics [expr {[llength $problems] ? "; [join $problems {, }]" : ""}]]
exit [llength $problems]
