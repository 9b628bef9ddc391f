set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
suppress_message STA 1212
set views $::env(VIEWS_IN)
set mode $::env(VIEW_MODE)
set order [expr {[info exists ::env(SESSION_ORDER)] ? $::env(SESSION_ORDER) : "scene_first"}]
set result $::env(SESSION_OUT)
set processes {slow SS fast FF}

proc corner_libs {corner} {
  global slow_libs macro_libs processes
  set process [dict get $processes $corner]
  set libs {}
  foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${process}_] $lib }] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(VIEW_LIBERTY)/[file tail $lib]
    }
    lappend libs $lib
  }
  return $libs
}

# both corners' libraries, the slow ones first, so the netlist links to the slow cells
set loaded {}
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    if {$lib ni $loaded} {
      read_liberty $lib
      lappend loaded $lib
    }
  }
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $views/$design.v
link_design $design

# one scene a corner, each with its own mode and the plain file of that mode and corner.
# define_scene clears the port loads (set_load) of its mode, so a file read before its scene times
# every port without the 6 fF. scene_first reads each file after its scene, which define_scene makes
# the command scene; sdc_first keeps the order of flow/load.tcl to show the loss.
if {$order eq "sdc_first"} {
  foreach corner {slow fast} {
    read_sdc -mode ${mode}_$corner $views/${design}_${mode}_$corner.sdc
  }
  foreach corner {slow fast} {
    define_scene $corner -mode ${mode}_$corner -liberty [corner_libs $corner]
  }
} else {
  foreach corner {slow fast} {
    set_mode ${mode}_$corner
  }
  foreach corner {slow fast} {
    define_scene $corner -mode ${mode}_$corner -liberty [corner_libs $corner]
    read_sdc $views/${design}_${mode}_$corner.sdc
    set_operating_conditions -analysis_type on_chip_variation
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slacks of each scene in ps, with the ends of the worst path
set table [open $result.part w]
proc worst {scene name side args} {
  global table
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    puts $table "figure\t$scene\t$name\tnone"
    return
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  puts $table [format "figure\t%s\t%s\t%.4f\t%s -> %s" $scene $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach scene {slow fast} {
  worst $scene setup max
  worst $scene hold min
  worst $scene input_setup max -from [all_inputs -no_clocks]
  worst $scene input_hold min -from [all_inputs -no_clocks]
  worst $scene output_setup max -to [all_outputs]
  worst $scene output_hold min -to [all_outputs]
  report_checks -path_delay max -scenes $scene -to [all_outputs] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $result.${scene}_output_setup.rpt
}
close $table
file rename -force $result.part $result
