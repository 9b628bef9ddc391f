source [file join [file dirname [info script]] setup.tcl]
set stage 5_route
set checkpoint 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# gcell edges whose usage passes the share that the detailed router is left, and by how many tracks,
# from the congestion report, which is written only when there are any
proc overflow {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {congestion:(\d+)} $line -> count]} {
        incr edges
        incr tracks $count
      }
    }
    close $handle
  }
  return [list $edges $tracks]
}

# global routing, signals on M2 to M7 as in placement, clocks on M4 to M7
# a quarter of each layer is left to the detailed router, as the platform does, and the route fails
# where a gcell edge needs more tracks than it has
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set congestion_file $reports/$stage.congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  error "not routed in detail: global routing overflows the tracks ($message), see $congestion_file"
}

# setup and hold on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# reports on the global routes
set routed_stage $stage
set stage 5_1_global_route
source [file join [file dirname [info script]] report_timing.tcl]
lassign [overflow $congestion_file] edges tracks
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene func_slow] max]}]
set hold_wns [tcl::mathfunc::min {*}[lmap scene $scenes { expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]} }]]
set report [open $reports/$stage.summary.rpt a]
puts $report "overflow none beyond the tracks, $tracks tracks over the detailed router's share on $edges gcell edges"
close $report
set stage $routed_stage

# detailed routing only on timing that is nearly met: setup within 3% of the period, which the extracted
# wires usually win back, and hold within 5 ps
set setup_limit [expr {-0.03 * [get_property [get_clocks clk] period]}]
set hold_limit -5.0
if {$setup_wns < $setup_limit || $hold_wns < $hold_limit} {
  write_db $out/5_1_global_route.odb
  error [format "not routed in detail: setup WNS %.1f ps (limit %.1f), hold WNS %.1f ps (limit %.1f)" \
    $setup_wns $setup_limit $hold_wns $hold_limit]
}

# detailed routing on the thread count of setup.tcl; the stop file ends it early with violations left,
# for a run whose violations stop falling
set stop_file $out/$stage.stop
file delete $stop_file
proc route_detail {} {
  global reports stage stop_file
  detailed_route -output_drc $reports/$stage.drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 \
    -droute_stop_file $stop_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {[file exists $stop_file]} {
    puts "detailed routing stopped by $stop_file with [drt::detailed_route_num_drvs] violations left"
  }
  return [drt::detailed_route_num_drvs]
}
set first_violations [route_detail]

# hold on the extracted wires, which took up to 10 ps from the estimates at the SRAMs' write data, and the
# repaired nets routed again; that route also puts back the router's patches, which extraction drops
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
set violations [route_detail]

# antennas: the kit's technology LEF has no antenna rules, so this only confirms that no net needs a diode
set antenna_nets [check_antennas -report_file $reports/$stage.antenna.rpt]

# fill every gap in the rows, each flavour with its own fillers, which carry its implant, then join their supply pins
filler_placement [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# the database and the DEF keep the router's patches, which extraction drops
write_db $out/$stage.odb
write_def $out/$stage.def

# reports on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] report_timing.tcl]
set report [open $reports/$stage.summary.rpt a]
puts $report "router violations $violations, $first_violations before the hold repair on extracted wires"
puts $report "antenna violations $antenna_nets"
close $report
report_wire_length -summary > $reports/$stage.wire.rpt
