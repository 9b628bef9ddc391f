# commands and object queries of SDC
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_false_path
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
  set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_case_analysis set_drive
  set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_operating_conditions set_port_fanout_number set_resistance set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  set_voltage current_instance set_hierarchy_separator
}
set queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
  get_lib_pins get_libs get_nets get_pins get_ports}

# a query stands for its objects as words @kind@pattern, or @kind@ without one
proc query {kind args} {
  if {![llength $args] || [string match -* [lindex $args end]]} {
    return @$kind@
  }
  return [lmap name [lindex $args end] { string cat @$kind@ $name }]
}

# every port delay names its clock and a single register pin, one pin for each clock in the file
proc command {name args} {
  global counts references
  dict incr counts $name
  if {$name ni {set_input_delay set_output_delay}} {
    return
  }
  if {"-clock" ni $args || "-reference_pin" ni $args} {
    error "$name without -clock or -reference_pin: $name $args"
  }
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  regsub {^@get_clocks@} $clock {} clock
  set pin [lindex $args [expr {[lsearch -exact $args -reference_pin] + 1}]]
  if {[llength $pin] != 1 || ![regexp {^@get_pins@([^*?]+)$} [lindex $pin 0] -> pin]} {
    error "$name: the reference is not one pin named in full: $pin"
  }
  dict set references $clock $pin 1
}

if {![llength $argv]} {
  puts "FAIL plain: no file to check"
  exit 1
}

# each file in an interpreter that has no variable and no command but those of SDC, so that any Tcl of
# its own, a variable or a sourced file stops it
set status 0
foreach file $argv {
  set counts [dict create]
  set references [dict create]
  set sandbox [interp create]
  foreach name [$sandbox eval {info globals}] {
    $sandbox eval [list unset ::$name]
  }
  set namespaces [$sandbox eval {namespace children ::}]
  foreach name [$sandbox eval {info commands}] {
    $sandbox hide $name
  }
  foreach name $namespaces {
    $sandbox invokehidden namespace delete $name
  }
  foreach name $sdc_commands {
    interp alias $sandbox $name {} command $name
  }
  foreach name $queries {
    interp alias $sandbox $name {} query $name
  }

  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^[^#]*\{\*\}.*$} $text line]} {
    set failure "Tcl expansion: [string trim $line]"
  } elseif {[catch {$sandbox eval $text} message]} {
    set failure [lindex [split $message \n] 0]
  } elseif {![dict size $references]} {
    set failure "no port delay"
  } else {
    set failure ""
    dict for {clock pins} $references {
      if {[dict size $pins] != 1} {
        set failure "[dict size $pins] reference pins for clock $clock: [join [dict keys $pins] {, }]"
      }
    }
  }
  interp delete $sandbox

  if {$failure ne ""} {
    puts "FAIL plain [file tail $file]: $failure"
    set status 1
    continue
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set delays [tcl::mathop::+ {*}[lmap name {set_input_delay set_output_delay} { expr {[dict exists $counts $name] ? [dict get $counts $name] : 0} }]]
  set named [lmap {clock pins} $references { string cat "$clock from " [lindex [dict keys $pins] 0] }]
  puts "PASS plain [file tail $file]: $total SDC commands and nothing else, $delays port delays, [join $named {, }]"
}
exit $status
