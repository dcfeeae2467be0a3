source [file join [file dirname [info script]] common.tcl]

read_db $out/final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/pdec_top.lef
