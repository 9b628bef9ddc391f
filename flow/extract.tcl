source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb

# sign-off extracts its slow corner with maximum RC and its fast one with minimum RC, and the kit's rules
# hold a single model, so both corners take model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)/${design}_$corner.spef
