source [file join [file dirname [info script]] setup.tcl]
set stage 3_place

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/2_power.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $barred_cells

# global placement
set density 0.62
global_placement -timing_driven -density $density

# scan chains by location, then legal sites
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement

# slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog -remove_cells $tap_master $out/$stage.v

# reports at the slow corner
source [file join [file dirname [info script]] report_floorplan.tcl]
check_setup -verbose > $reports/$stage.constraints.rpt
estimate_parasitics -placement
report_worst_slack -max > $reports/$stage.timing.rpt
report_tns >> $reports/$stage.timing.rpt
report_wns >> $reports/$stage.timing.rpt

# setup slack by launching and capturing clock
set slacks [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  }
  set key [join $clocks " to "]
  set slack [get_property $path slack]
  if {![dict exists $slacks $key]} {
    dict set slacks $key [list 0 1e30 0.0 0]
  }
  lassign [dict get $slacks $key] count worst total failing
  dict set slacks $key [list [incr count] [expr {min($worst, $slack)}] \
    [expr {$total + min($slack, 0.0)}] [expr {$failing + ($slack < 0)}]]
}
set report [open $reports/$stage.timing.rpt a]
puts $report [format "\n%-16s %9s %9s %12s %9s" clocks endpoints wns_ps tns_ps failing]
dict for {key figures} $slacks {
  puts $report [format "%-16s %9d %9.1f %12.1f %9d" $key {*}$figures]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$stage.timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/$stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/$stage.timing.rpt
report_design_area >> $reports/$stage.timing.rpt

# refill: check stage to the acoustic banks' addr_in pins, and their read data on to the register file
set refill_pins {}
set refill_data {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend refill_pins {*}[get_pins [get_full_name $cell]/addr_in*]
  lappend refill_data {*}[get_pins [get_full_name $cell]/rd_out*]
}
report_checks -to $refill_pins -path_delay max -group_path_count 32 -endpoint_path_count 1 -format end > $reports/$stage.refill.rpt
report_checks -to $refill_pins -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/$stage.refill.rpt
report_checks -through $refill_data -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/$stage.refill.rpt

# paths through the register file: entry writes and the read multiplexers
set window_pins [get_pins -of_objects [get_cells u_win_rf.*] -filter "direction == output"]
report_checks -through $window_pins -path_delay max -group_path_count 5 -format end > $reports/$stage.window.rpt
report_checks -through $window_pins -to [get_pins u_interp*/D] -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/$stage.window.rpt

# congestion from a trial global route, not saved
global_route -allow_congestion -verbose -congestion_report_file $reports/$stage.congestion.rpt
