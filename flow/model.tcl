source [file join [file dirname [info script]] setup.tcl]

# one corner in each session, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb

# constraints without set_driving_cell, whose cell would otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# parasitics from the extraction rules, which ASAP7 has in one set for every corner
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_OUT)/${design}_$corner.lib
