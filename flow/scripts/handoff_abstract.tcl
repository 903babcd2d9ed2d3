source flow/scripts/load.tcl
read_db $::env(HANDOFF_DB)

set abstract $::env(HANDOFF_OUT)/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "handoff abstract: $abstract"
