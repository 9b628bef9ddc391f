source [file join [file dirname [info script]] setup.tcl]
read_db $out/6_final.odb

# every layer in use is blocked over the whole block, the notch included, because its pins are all
# that the top may reach
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$design.lef
