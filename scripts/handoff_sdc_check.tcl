source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set route $::env(ROUTE)
set figures_file $::env(FIGURES)
set label "$design $mode"

# DESIGN
read_corner $corner
if {$::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}
read_verilog $::env(NETLIST)
link_design $design

# CONSTRAINTS
# The project's own route measures the mean arrival while the SDC is read, so the SPEF comes first.
if {$route eq "flow"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
# A group is a bus, or a single port, in one direction.
proc port_groups {} {
  set groups {}
  foreach direction {in out} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
      dict lappend groups "$direction $bus" $port
    }
  }
  return $groups
}

proc worst_slack {side direction ports} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set figures {}
dict for {group ports} [port_groups] {
  set direction [lindex $group 0]
  dict set figures $group [list [worst_slack max $direction $ports] [worst_slack min $direction $ports]]
}

if {$route eq "flow"} {
  set stream [open $figures_file w]
  dict for {group slacks} $figures {
    puts $stream [join [list $group {*}$slacks] \t]
  }
  close $stream
  puts "handoff-sdc $label: [dict size $figures] port groups by the project's route"
  exit 0
}

# COMPARISON
# Setup and hold slack at each group must agree with the project's route within 1 ps.
set tolerance 1.0
set reference {}
set stream [open $figures_file]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] group setup hold
  dict set reference $group [list $setup $hold]
}
close $stream

proc slack_text {slack} {
  expr {$slack eq "" ? "missing" : [format "%+.1f ps" $slack]}
}

set failed {}
set compared 0
foreach group [lsort -unique [concat [dict keys $figures] [dict keys $reference]]] {
  if {![dict exists $figures $group] || ![dict exists $reference $group]} {
    puts "FAIL handoff-sdc $label $group: in one route only"
    lappend failed $group
    continue
  }
  set verdict PASS
  set texts {}
  foreach check {setup hold} plain [dict get $figures $group] flow [dict get $reference $group] {
    if {$plain eq "" && $flow eq ""} {
      lappend texts "$check untimed in both"
      continue
    }
    if {$plain eq "" || $flow eq ""} {
      set verdict FAIL
      lappend texts "$check [slack_text $plain], [slack_text $flow] by the project's route"
      continue
    }
    set gap [expr {$plain - $flow}]
    if {abs($gap) > $tolerance} {
      set verdict FAIL
    }
    incr compared
    lappend texts [format "%s %+.1f ps, %+.1f ps by the project's route (%+.2f)" $check $plain $flow $gap]
  }
  if {$verdict eq "FAIL"} {
    lappend failed $group
  }
  puts "$verdict handoff-sdc $label $group: [join $texts {; }]"
}

set problems {}
if {[llength $failed]} {
  lappend problems "[llength $failed] of [dict size $reference] port groups differ"
}
if {$compared == 0} {
  lappend problems "no slack to compare"
}
if {[info commands at_mean_arrival] ne ""} {
  lappend problems "the SDC sources the sign-off helper"
}
set where "[file tail $::env(SDC)] at $corner"
if {[llength $problems]} {
  puts "FAIL handoff-sdc $label: [join $problems {, }]; $where"
  exit 1
}
puts "PASS handoff-sdc $label: $compared slacks of [dict size $reference] port groups agree within $tolerance ps; $where"
