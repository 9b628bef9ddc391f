# slack by scene: worst, total and failing endpoints, setup and hold, in ps
set report [open $reports/$stage.summary.rpt w]
puts $report [format "%-11s %10s %12s %8s %10s %12s %8s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
foreach scene $scenes {
  set figures {}
  foreach side {max min} {
    set handle [sta::find_scene $scene]
    set failing [llength [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    lappend figures [expr {1e12 * [sta::worst_slack_scene $handle $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $side]}] $failing
  }
  puts $report [format "%-11s %10.1f %12.1f %8d %10.1f %12.1f %8d" $scene {*}$figures]
}
close $report

# worst paths of each group in both modes
set report_file $reports/$stage.timing.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -endpoint_path_count 1 -format end > $report_file
report_checks -path_delay min -scenes {func_slow func_fast} -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -scenes func_fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {func_slow func_fast} >> $report_file
report_design_area >> $report_file

# clock tree: skew and insertion delay at each corner of the functional mode
set report_file $reports/$stage.clock.rpt
report_clock_skew -setup -scenes func_slow > $report_file
report_clock_skew -hold -scenes func_fast >> $report_file
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene >> $report_file
}
set report [open $report_file a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  puts $report [format "%-40s late arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report

# refill: check stage to the acoustic banks' addr_in pins, setup at the slow corner and hold at both
set refill_pins [refill_pins]
set report_file $reports/$stage.refill.rpt
report_checks -to $refill_pins -path_delay max -scenes func_slow -group_path_count 32 -endpoint_path_count 1 -format end > $report_file
report_checks -to $refill_pins -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1 >> $report_file
foreach scene {func_slow func_fast} {
  report_checks -to $refill_pins -path_delay min -scenes $scene -group_path_count 8 -endpoint_path_count 1 -format end >> $report_file
}
report_checks -to $refill_pins -path_delay min -scenes func_fast -fields {slew cap fanout} -digits 1 >> $report_file

# cells, area and utilization
source [file join [file dirname [info script]] report_floorplan.tcl]

# logic cells without fill and taps, by threshold flavour, and their share of the L-shaped core with the macros and taps
set flavours [dict create L 0 R 0 SL 0]
set logic_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    set logic_area [expr {$logic_area + $area}]
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set report [open $reports/$stage.summary.rpt a]
puts $report [format "cells %d, %.1f um2, utilization %.2f%% of %.1f um2 with macros and taps" $cells $logic_area \
  [expr {100.0 * ($logic_area + $physical_area) / $core_area}] $core_area]
dict for {flavour count} $flavours {
  puts $report [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

set report [open $reports/$stage.summary.rpt]
puts [read $report]
close $report
