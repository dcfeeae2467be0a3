source [file join [file dirname [info script]] common.tcl]

read_db $out/final.odb

# ABSTRACT
# The abstract declares the mirror symmetry, since the east column is the same
# layout flipped.
write_abstract_lef -bloat_occupied_layers $out/pdec_tile.lef
set stream [open $out/pdec_tile.lef]
set text [read $stream]
close $stream
set stream [open $out/pdec_tile.lef w]
puts -nonewline $stream [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
close $stream
