source [file join [file dirname [info script]] setup.tcl]
suppress_message STA 1212

# the routed netlist in the timer of sign-off and of the top, one corner in each session as at sign-off
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(VIEW_LIBERTY)/[file tail $lib]
  }
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(VIEWS_IN)/$design.v
link_design $design
read_sdc $::env(VIEW_SDC_DRAFT)
read_spef $::env(VIEWS_IN)/${design}_$corner.spef

# rising-edge register clock pins, without macros and without clock gates or dividers, whose outputs carry
# a clock: early and late arrival of the rising edge in ps
set table [open $::env(ARRIVAL_TABLE).part w]
puts $table "clock\tpin\tearly\tlate"
foreach clock [all_clocks] {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    set gating 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gating 1
      }
    }
    if {$gating} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    puts $table [format "%s\t%s\t%.4f\t%.4f" [get_name $clock] [get_full_name $pin] $early $late]
    incr count
  }
  puts "clock [get_name $clock]: $count register clock pins"
}
close $table
file rename -force $::env(ARRIVAL_TABLE).part $::env(ARRIVAL_TABLE)
