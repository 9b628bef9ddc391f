# near-critical endpoints of a checkpoint at the slow corner, counted by unit and by start unit
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(ENDPOINT_STAGE)
set limit $::env(ENDPOINT_SLACK_PS)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/$stage.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# every endpoint of clk with less than the limit in hand
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set table [open $reports/$stage.endpoints.tsv w]
puts $table "slack_ps\tendpoint\tstartpoint"
set by_unit [dict create]
set by_pair [dict create]
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $table [format "%.1f\t%s\t%s" $slack $end $start]
  dict incr by_unit [unit_of $end]
  dict incr by_pair "[unit_of $start] -> [unit_of $end]"
  if {$slack < 0} {
    incr failing
  }
}
close $table

set report [open $reports/$stage.endpoints.rpt w]
puts $report "stage $stage, clock period [get_property [get_clocks clk] period] ps, endpoints under $limit ps of slack: [llength $paths], failing: $failing"
puts $report "\nby endpoint unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $by_unit]] {
  puts $report [format "  %-16s %6d" $unit $count]
}
puts $report "\nby start unit and endpoint unit"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $by_pair]] {
  puts $report [format "  %-36s %6d" $pair $count]
}
close $report
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $reports/$stage.endpoints.rpt
