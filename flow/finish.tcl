source [file join [file dirname [info script]] setup.tcl]
set stage 6_final
set checkpoint 5_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# final database, layout and netlist, written before extraction, which drops the router's patches
write_db $out/$stage.odb
write_def $out/$stage.def
set physical_only [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical_only $out/$stage.v
write_sdc -mode func $out/${stage}_func.sdc
write_sdc -mode shift $out/${stage}_shift.sdc

# parasitics: ASAP7 has one set of extraction rules, so every scene reads the same file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach scene $scenes {
  read_spef -corner $scene $out/$stage.spef
}

source [file join [file dirname [info script]] report_timing.tcl]
report_wire_length -summary > $reports/$stage.wire.rpt
report_power -scene func_slow > $reports/$stage.power.rpt
