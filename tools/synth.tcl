set top $::env(TOP)
set depth $::env(WINDOW_DEPTH)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# cells the flow bars, and flops without a scan twin, so that every flop is a DFFHQN for the scan swap
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
read_liberty -dont_use $barred {*}$::env(SYNTH_LIBS)

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart only for the count; logic is optimised across them
set_keep_hierarchy -all -across

# the register file keeps its border, so its read multiplexers stay in its placement region
set_keep_hierarchy dsc_win_rf

read_rtl -top $top -parameter WINDOW_DEPTH=$depth -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# port budgets count from the registers' mean clock arrival, so the tree's depth must not be charged at the ports
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_memories > $out/memories.txt
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# cells by unit: the first level of each instance path
set area [dict create]
foreach cell [get_lib_cells *] {
  dict set area [get_name $cell] [get_property $cell area]
}
set units [dict create]
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master instance]} continue
  if {![dict exists $area $master]} continue
  set unit [lindex [split $instance .] 0]
  if {$unit eq $instance} {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0 clock_gates 0 macros 0 cell_area 0.0 macro_area 0.0}
  }
  switch -glob $master {
    fakeram* { set kinds {macros macro_area} }
    DFF* { set kinds {cells flops cell_area} }
    ICG* { set kinds {cells clock_gates cell_area} }
    default { set kinds {cells cell_area} }
  }
  foreach kind $kinds {
    set step [expr {[string match *area $kind] ? [dict get $area $master] : 1}]
    dict set units $unit $kind [expr {[dict get $units $unit $kind] + $step}]
  }
}
close $netlist

set table [open $out/counts.tsv w]
puts $table [join {unit cells flops clock_gates macros cell_area_um2 macro_area_um2} \t]
dict for {unit figures} $units {
  puts $table [join [list $unit {*}[lmap value [dict values $figures] { format %g $value }]] \t]
}
close $table
