# fast corner libraries beside the slow ones from setup.tcl
# the fakeram views are typical only, so both corners read the same file
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/$checkpoint.odb

# both modes, so that repair sees the hold of the scan shift paths, which the functional mode holds off by case analysis
proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}
read_constraints
set scenes {func_slow func_fast shift_slow shift_fast}
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}
# commands that name no scene take the functional mode at the slow corner
set_mode func

# wire estimates
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# clock wires run on M5, whose resistance is under half of the platform's clock estimate
set_wire_rc -clock -layer M5

set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# refill address: the acoustic banks' addr_in pins, and the nets of the worst setup path into each of them
# after its start register, whose output net also feeds the next flop of its scan chain
proc refill_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    lappend pins {*}[get_pins [get_full_name $cell]/addr_in*]
  }
  return $pins
}
proc refill_nets {} {
  set nets {}
  foreach path [find_timing_paths -to [refill_pins] -path_delay max -scenes func_slow -group_path_count 32 -endpoint_path_count 1] {
    set outputs [lmap point [get_property $path points] {
      set pin [get_property $point pin]
      expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
    }]
    foreach pin [lrange $outputs 1 end] {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [get_nets [lsort -unique $nets]]
}

# hold repair that leaves the refill address branch alone and delays the footprint writer's branch of the
# same address multiplexers instead, because the refill path has no spare cycle
proc repair_hold {margin} {
  set protected [refill_nets]
  set_dont_touch $protected
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $protected
}
