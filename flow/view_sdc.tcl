# A copy of the SDC without set_driving_cell, for writing a timing view, since
# the port's driver would otherwise be counted into every arc of the model.
proc read_view_sdc {sdc copy_path} {
  set source [open $sdc]
  set copy [open $copy_path w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  set ::clock_tree_built 1
  read_sdc $copy_path
  set_propagated_clock [all_clocks]
}
