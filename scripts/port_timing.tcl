set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
set views $::env(VIEWS_IN)
set side $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]
set mode [expr {[info exists ::env(PORT_TIMING_MODE)] ? $::env(PORT_TIMING_MODE) : "func"}]
set result $::env(PORT_TIMING_OUT)
set period [dict get {func {clk 889 hclk 2000} shift {clk 10000 hclk 10000}} $mode]

# interfaces by mode: name, clock, direction, ports
set interfaces [dict get {
  func {
    acoustic_in clk in {ac_valid ac_sot ac_data*}
    acoustic_out clk out {ac_ready}
    persistence_in clk in {pi_valid pi_data* po_ready}
    persistence_out clk out {po_valid po_data* pi_ready}
    ahb_in hclk in {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
    ahb_out hclk out {hrdata* hreadyout hresp irq}
  }
  shift {
    scan_in_core clk in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_in_fabric hclk in {scan_in[7]}
    scan_out_core clk out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_out_fabric hclk out {scan_out[7]}
    scan_static - in {scan_en test_mode}
  }
} $mode]

# a path end lasts only until the next search, so its value, SRAM flag and ends are taken at once
proc described {worst} {
  lassign $worst value end
  set points [get_property $end points]
  set sram 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sram 1
    }
  }
  set ends "[get_full_name [get_property [lindex $points 0] pin]] -> [get_full_name [get_property [lindex $points end] pin]]"
  return [list [format %.2f $value] $sram $ends]
}

# why a port has no path: an input that drives nothing, or an output behind buffers from a tie cell
proc untimed {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {[get_property $port direction] eq "input"} {
    set loads [expr {$net eq "NULL" ? {} : [lmap term [$net getITerms] { expr {[$term getIoType] eq "INPUT" ? $term : [continue]} }]}]
    return [expr {[llength $loads] ? "no timed path" : "no load"}]
  }
  while {$net ne "NULL"} {
    set drivers [lmap term [$net getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return "tied to $master"
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no timed path"
}

set libs [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs]
read_lef $tech_lef

# port slews from the signed-off constraints, with the BUFx4 driver and the 6 fF loads
if {$side eq "slews"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/${design}_func.sdc
  set file [open $result w]
  foreach port [all_inputs] {
    puts $file [format "%s\t%.2f\t%.2f" [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  close $file
  exit 0
}

# the block's own layout, with its parasitics and the constraints that the models were written from
if {$side eq "own"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  read_spef $views/${design}_$corner.spef

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the
  # chains behind the 65 gates untimed in shift mode; the flip-flops' scan enables are held at 1 in
  # place of scan_en, whose only other loads are the gates
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [lmap cell [get_cells -filter "ref_name =~ SDF*" *] { get_pins "[get_full_name $cell]/SE" }]
  }
}

# the block as its timing model in a one-instance top, clocks propagated as after the top's tree,
# because with ideal clocks OpenSTA takes the model's clock tree delay out of every arc
if {$side eq "model"} {
  read_lef $views/$design.lef
  read_liberty $views/${design}_${mode}_$corner.lib
  read_verilog $::env(MODEL_TOP)
  link_design ${design}_top
  foreach clock {clk hclk} {
    create_clock -name $clock -period [dict get $period $clock] [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 6 [all_outputs]

  # the top's own cell derates, which the model's delay arcs leave to it; its check arcs already
  # carry the block's derates, and a top does not derate checks
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}

# shortest period of each clock for the paths inside the block, with the block's derates and setup
# uncertainty: the model states it as a check on the clock pin
set periods {}
foreach clock {clk hclk} {
  if {$side eq "own"} {
    set worst ""
    foreach end [find_timing_paths -from [all_registers -clock [get_clocks $clock]] -to [all_registers -clock [get_clocks $clock] -data_pins] -path_delay max \
        -group_path_count 20 -endpoint_path_count 1] {
      if {[$end is_path_delay] || ![$end is_check]} {
        continue
      }
      set value [expr {[get_property [get_clocks $clock] period] - [sta::time_sta_ui [$end slack]]}]
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value $end]
      }
    }
    set row [expr {$worst eq "" ? {- 0 -} : [described $worst]}]

    # the same for the paths into and out of the SRAMs alone, whose views are typical only
    set srams [get_cells -quiet -filter "ref_name =~ fakeram_*" *]
    set worst ""
    if {[llength $srams]} {
      set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
      foreach {from to} [list [all_registers -clock [get_clocks $clock]] $sram_inputs $srams [all_registers -clock [get_clocks $clock] -data_pins]] {
        foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 20 -endpoint_path_count 1] {
          if {[$end is_path_delay] || ![$end is_check] || [get_name [get_property $end endpoint_clock]] ne $clock} {
            continue
          }
          set value [expr {[get_property [get_clocks $clock] period] - [sta::time_sta_ui [$end slack]]}]
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [described [list $value $end]]]
          }
        }
      }
    }
    if {$worst ne ""} {
      lappend periods [join [list clock_period $clock $clock min_period_sram {*}[lindex $worst 1]] \t]
    }
  } else {
    set model [open $views/${design}_${mode}_$corner.lib]
    set text [read $model]
    close $model
    set start [string first "pin(\"$clock\")" $text]
    set row {- 0 -}
    if {$start >= 0 && [regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} \
        [string range $text $start [string first "    pin(" $text [expr {$start + 1}]]] -> value]} {
      set row [list [format %.2f $value] 0 -]
    }
  }
  lappend periods [join [list clock_period $clock $clock min_period {*}$row] \t]
}

# the same conditions on both sides: the port slews of the signed-off drivers without their delay,
# no clock uncertainty, external delays of 0 in place of the constraints' own
set slews [open $::env(PORT_SLEWS)]
while {[gets $slews line] >= 0} {
  lassign [split $line \t] name rise fall
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
}
close $slews
set_clock_uncertainty 0 [all_clocks]
foreach {name clock direction patterns} $interfaces {
  if {$clock eq "-"} {
    continue
  }
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

# worst over the paths that the port's clock captures or launches, set_max_delay bounds left out
set file [open $result w]
foreach {name clock direction patterns} $interfaces {
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]

    # held by case analysis in both modes, so a path from it on either side is a fault
    if {$clock eq "-"} {
      set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
      puts $file [join [list $name $port_name $clock paths [llength $ends] 0 -] \t]
      continue
    }

    if {$direction eq "in"} {
      foreach {figure delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
          if {[$end is_path_delay] || ![$end is_check]} {
            continue
          }
          # time before (setup) or after (hold) the clock edge at the clock port
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$figure eq "setup" ? $arrival + $margin - $latency : $latency + $margin - $arrival}]
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value $end]
          }
        }
        set row [expr {$worst eq "" ? [list - 0 [untimed $port]] : [described $worst]}]
        puts $file [join [list $name $port_name $clock $figure {*}$row] \t]
      }
    } else {
      foreach {figure delay} {output_max max output_min min} {
        set worst ""
        foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 200 -endpoint_path_count 200] {
          if {[$end is_path_delay]} {
            continue
          }
          set value [sta::time_sta_ui [$end data_arrival_time]]
          if {$worst eq "" || ($delay eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
            set worst [list $value $end]
          }
        }
        set row [expr {$worst eq "" ? [list - 0 [untimed $port]] : [described $worst]}]
        puts $file [join [list $name $port_name $clock $figure {*}$row] \t]
      }
    }
  }
}

puts $file [join $periods \n]

# clock tree delay from each clock port to the registers, earliest and latest, without derates: the
# model gives it so, as the internal latency of its clock pin, for the top's tree to balance
if {$side eq "own"} {
  unset_timing_derate
}
foreach clock {clk hclk} {
  if {$side eq "own"} {
    set early ""
    set late ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set time [get_property $pin arrival_min_rise]
      if {$time ne "" && ($early eq "" || $time < $early)} {
        set early $time
      }
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  } else {
    with_output_to_variable text [list report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3]
    set early ""
    set late ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+(\S+) internal clock latency} $line -> early late]} {
        break
      }
    }
  }
  foreach {figure value} [list latency_min $early latency_max $late] {
    puts $file [join [list clock_tree $clock $clock $figure [expr {$value eq "" ? "-" : [format %.2f $value]}] 0 -] \t]
  }
}
close $file
