source [file join [file dirname [info script]] common.tcl]

read_kit
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control [split [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : ""}] ,] {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
