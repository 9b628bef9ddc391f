source [file join [file dirname [info script]] setup.tcl]

# one corner in each session, because with several loaded the fast view takes the slow clock-to-output
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb

# constraints without set_driving_cell, whose cell would otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# the extraction reaches the timer only through a SPEF file, and a model written without it has no wires
read_spef $::env(VIEWS_OUT)/${design}_$corner.spef

# the router's own settings for the model, from tools/
if {[info exists ::env(MODEL_HOOK)] && $::env(MODEL_HOOK) ne ""} {
  source $::env(MODEL_HOOK)
}

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEWS_OUT)/${design}_${mode}_$corner.lib
