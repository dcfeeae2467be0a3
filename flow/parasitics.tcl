source [file join [file dirname [info script]] common.tcl]

read_db $out/final.odb

# PARASITICS
# The kit has one set of extraction rules for every corner, so one SPEF serves them all.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(DESIGN).spef
