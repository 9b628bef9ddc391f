set layout $::env(CLOCK_LAYOUT)
if {![file exists $layout]} {
  puts "FAIL port clocks: no clock tree checkpoint $layout"
  exit 1
}
if {[file extension $layout] ne ".odb"} {
  puts "FAIL port clocks: $layout is not a database"
  exit 1
}

# the stage's design, libraries and both modes, with propagated clocks
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
set out [file dirname $layout]
set checkpoint [file rootname [file tail $layout]]
set ::clock_tree_built 1
source $flow/load.tcl

# extracted wires where the stage wrote them, estimates otherwise
set spef [file rootname $layout].spef
if {[file exists $spef]} {
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  puts "parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

set failures 0
proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  puts "FAIL port clocks: the session's time unit is not 1 ps"
  exit 1
}

# limits of sign-off's clocks check for ASAP7
set share_limit 0.05
set floor_limit 30.0
set slow_scene func_slow
set fast_scene func_fast

# register clock pins by instance, flip-flops apart from macros
set clock_pin_of [dict create]
set flop_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set clock_pin_of [get_full_name $cell] $pin
  if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    dict set flop_pins [get_full_name $pin] $pin
  }
}

# registers on port paths: first after each input, last before each output
# only paths that count against a port budget are kept, so set_max_delay bounds and false paths drop out
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  foreach end [find_timing_paths -from $port -path_delay max -scenes $slow_scene -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end endpoint_clock] eq "NULL"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    dict set port_registers [get_name [$end endpoint_clock]] $cell [get_full_name $port] 1
  }
}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -path_delay max -scenes $slow_scene -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || [$end startpoint_clock] eq "NULL"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    dict set port_registers [get_name [$end startpoint_clock]] $cell [get_full_name $port] 1
  }
}

# clock arrival at a register's active edge, midway between the early and late derates
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

file mkdir [file dirname $::env(PORT_CLOCK_REPORT)]
set report [open $::env(PORT_CLOCK_REPORT) w]
puts $report [format "%-6s %-60s %10s %10s  %s" clock register $slow_scene $fast_scene ports]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set limit [expr {max($share_limit * $period, $floor_limit)}]

  if {![get_property $clock is_propagated]} {
    verdict 0 "port clocks $name: the clock is not propagated"
    continue
  }

  # a built tree: no register clock pin on the clock port's own net
  set on_port 0
  foreach pin [get_fanout -from [get_property $clock sources] -pin_levels 1] {
    if {[dict exists $flop_pins [get_full_name $pin]]} {
      incr on_port
    }
  }
  if {$on_port > 0} {
    verdict 0 "port clocks $name: no clock tree, $on_port register clock pins hang on the port's net"
    continue
  }

  if {![dict exists $port_registers $name]} {
    verdict 0 "port clocks $name: no register found on a port path"
    continue
  }
  set cells [lsort [dict keys [dict get $port_registers $name]]]
  set registers [all_registers -clock $clock -clock_pins -edge_triggered]

  set times [dict create]
  foreach scene [list $slow_scene $fast_scene] {
    set unread {}

    # insertion delay at every flip-flop of the clock
    set all_times {}
    foreach pin $registers {
      if {![dict exists $flop_pins [get_full_name $pin]]} {
        continue
      }
      set time [arrival $pin $name $scene]
      if {$time eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      lappend all_times [expr {$time - $edge}]
    }

    # arrival at the port registers
    set port_times {}
    foreach cell $cells {
      if {![dict exists $clock_pin_of $cell]} {
        lappend unread $cell
        continue
      }
      set pin [dict get $clock_pin_of $cell]
      set time [arrival $pin $name $scene]
      if {$time eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      set time [expr {$time - $edge}]
      dict set times $cell $scene $time
      lappend port_times $time
    }

    if {[llength $unread] > 0 || [llength $all_times] == 0} {
      verdict 0 "port clock skew $name $scene: no arrival read at [llength $unread] clock pins, first [lindex $unread 0]"
      continue
    }

    set all_mean [mean $all_times]
    set port_mean [mean $port_times]
    puts [format "insertion delay %s %s: %d flip-flops, min %.1f mean %.1f max %.1f ps" $name $scene \
      [llength $all_times] [tcl::mathfunc::min {*}$all_times] $all_mean [tcl::mathfunc::max {*}$all_times]]
    puts [format "port registers %s %s: %d, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" $name $scene \
      [llength $port_times] [tcl::mathfunc::min {*}$port_times] $port_mean [tcl::mathfunc::max {*}$port_times] \
      [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]

    # each port register against the mean of every flip-flop, which the port budgets count from,
    # and against the mean of the port registers themselves
    set ranked {}
    foreach cell $cells {
      set time [dict get $times $cell $scene]
      lappend ranked [list [expr {max(abs($time - $all_mean), abs($time - $port_mean))}] $cell $time]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    lassign [lindex $ranked 0] worst cell time
    verdict [expr {$worst <= $limit}] [format "port clock skew %s %s: %.1f ps, %s at %.1f ps against means %.1f and %.1f ps (limit %.1f ps)" \
      $name $scene $worst $cell $time $all_mean $port_mean $limit]
    foreach item [lrange $ranked 1 4] {
      lassign $item off cell time
      if {$off > $limit} {
        puts [format "  %s at %.1f ps, %.1f ps off" $cell $time $off]
      }
    }
  }

  foreach cell $cells {
    set figures [lmap scene [list $slow_scene $fast_scene] {
      expr {[dict exists $times $cell $scene] ? [format %.1f [dict get $times $cell $scene]] : "-"}
    }]
    puts $report [format "%-6s %-60s %10s %10s  %s" $name $cell {*}$figures [join [dict keys [dict get $port_registers $name $cell]]]]
  }
}
close $report
puts "register list in $::env(PORT_CLOCK_REPORT)"

exit [expr {$failures > 0}]
