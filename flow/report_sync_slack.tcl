# time left after the first flop of every synchronizer at the slow corner, for its resolution
source [file join [file dirname [info script]] setup.tcl]

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $out/6_final.spef

set report [open $reports/6_final.sync_slack.rpt w]
puts $report "first synchronizer flops, clk period [get_property [get_clocks clk] period] ps"
set count 0
foreach flop [get_cells -hierarchical -filter "ref_name =~ *DF*" *meta*] {
  set cell [get_full_name $flop]
  set paths [find_timing_paths -from $flop -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no timed path from $cell"
  }
  set path [lindex $paths 0]
  set clock [get_full_name [get_property $path endpoint_clock]]
  puts $report [format "%-44s %-5s %8.1f ps to %s" $cell $clock [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  incr count
}
if {$count == 0} {
  error "no synchronizer flop found"
}
close $report
