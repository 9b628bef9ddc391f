set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
suppress_message STA 1212
set views $::env(VIEWS_IN)
set side $::env(CHECK_SIDE)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set result $::env(CHECK_OUT)

# the routed netlist with the libraries and parasitics of one corner in each session, as at sign-off
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(VIEW_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $views/$design.v
link_design $design
set spef $views/${design}_$corner.spef
read_spef $spef

# reference: the committed constraints, which measure the clock arrival as they are read, so the parasitics
# are read again after them; hand-off: the generated file alone
if {$side eq "reference"} {
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  read_spef $spef
} else {
  set ::mangart_dsc_corner $corner
  read_sdc $::env(CHECK_SDC)
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "Error: clock [get_name $clock] is not propagated"
    exit 1
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the constraints as the timer holds them
set written $::env(CHECK_OUT).sdc
write_sdc -no_timestamp -digits 4 $written

set table [open $result.part w]

# worst setup and hold of the block, of the paths from inputs and of the paths to outputs, in ps, each with
# the ends of its worst path
proc worst {name side args} {
  global table
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    puts $table "figure\t$name\tnone"
    return
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set kind [expr {[get_property $start is_port] || [get_property $stop is_port] ? "port" : "internal"}]
  if {![llength $args]} {
    set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  } else {
    set value [get_property $end slack]
  }
  puts $table [format "figure\t%s\t%.4f\t%s\t%s -> %s" $name $value $kind [get_full_name $start] [get_full_name $stop]]
}
worst setup max
worst hold min
worst input_setup max -from [all_inputs -no_clocks]
worst input_hold min -from [all_inputs -no_clocks]
worst output_setup max -to [all_outputs]
worst output_hold min -to [all_outputs]

# the reference pins of the port delays, with the early and late arrival of their rising edge
set channel [open $written]
set text [read $channel]
close $channel
set pins {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set pins $clock $pin 1
}
dict for {clock found} $pins {
  foreach pin [dict keys $found] {
    set object [get_pins $pin]
    puts $table [format "reference\t%s\t%s\t%.4f\t%.4f" $clock $pin \
      [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
}
close $table
file rename -force $result.part $result
