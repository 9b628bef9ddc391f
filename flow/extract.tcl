source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# the open extractor on the final DEF, as a top reads the block, so that the views carry the parasitics
# that sign-off times; the router's own extraction read 6 ps less setup slack at SS
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef] $macro_lefs] {
  read_lef $lef
}
read_def $out/6_final.def

# cut resistances from the kit's RC settings, in kilohms there
set tech [[ord::get_db] getTech]
set settings [open $platform/setRC.tcl]
foreach {line cut resistance} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $settings]] {
  [$tech findLayer $cut] setResistance [expr {$resistance * 1000.0}]
}
close $settings

# the kit's rules hold a single model, so both corners take model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)/${design}_$corner.spef
