set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
set views $::env(VIEWS_IN)
set part $::env(VIEW_CHECK_PART)

set failures 0
proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

read_lef $tech_lef
set db [ord::get_db]

# the abstract gives its footprint on the OVERLAP layer, which the kit's technology LEF leaves out
odb::dbTechLayer_create [$db getTech] OVERLAP OVERLAP
set um [expr {1.0 / [[$db getTech] getDbUnitsPerMicron]}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $::um} }
}

# signal pins of the abstract by name, with their shapes
proc abstract_pins {master} {
  set pins [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [microns $box]]
      }
    }
    dict set pins [$term getName] $shapes
  }
  return $pins
}

if {$part eq "netlist"} {
  # routed netlist with the kit's views, beside the block's abstract
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_lef $views/$design.lef
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design

  set cells [get_cells *]
  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set macros [get_cells -filter "ref_name =~ fakeram_*" *]
  verdict [expr {[llength $cells] > 0 && [llength $ports] > 0}] \
    "netlist $design.v: [llength $cells] instances, [llength $ports] ports, [llength $scan_flops] scan flip-flops, [llength $macros] SRAM macros"

  # every chain port is joined inside the block
  set block [ord::get_db_block]
  set loose {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach {name type} [list "scan_in\[$index\]" INPUT "scan_out\[$index\]" OUTPUT] {
      set net [[$block findBTerm $name] getNet]
      set joined [expr {$net eq "NULL" ? {} : [lmap term [$net getITerms] { expr {[$term getIoType] eq $type ? $term : [continue]} }]}]
      if {[llength $joined] == 0} {
        lappend loose $name
      }
    }
  }
  verdict [expr {[llength $loose] == 0}] "netlist scan ports: [expr {16 - [llength $loose]}] of 16 joined to the chains[join [lmap name $loose { string cat ", not $name" }] {}]"

  # the abstract has exactly the netlist's ports
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    verdict 0 "abstract $design.lef: no macro $design"
  } else {
    set pins [lsort [dict keys [abstract_pins $master]]]
    verdict [expr {$pins eq $ports}] "abstract $design.lef: [llength $pins] signal pins, the netlist [llength $ports] ports"
  }

  # the mode's self-contained constraints on the netlist, with the clocks propagated by the file itself
  set mode $::env(VIEW_MODE)
  read_sdc $views/${design}_$mode.sdc
  set periods [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]
  set ideal [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]} }]
  verdict [expr {[llength $periods] == 2 && [llength $ideal] == 0}] \
    "constraints ${design}_$mode.sdc: clocks [join $periods {, }] ps, [expr {[llength $ideal] ? "ideal [join $ideal {, }]" : "propagated"}]"

  # parasitics: every driver annotated but those whose net has no load; the slow file serves the
  # timing below, the fast one is read beside it under its own name
  proc annotation {file options} {
    read_spef {*}$options $file
    with_output_to_variable text [list report_parasitic_annotation {*}$options -report_unannotated]
    set lines [split [string trim $text] \n]
    set loaded {}
    foreach line [lrange $lines 1 end] {
      set pin [string trim $line]
      if {[string match "Found*" $pin]} {
        continue
      }
      # a driver is a cell pin or an input port, the latter unread where its net carries no wire
      set port [get_ports -quiet $pin]
      set net [expr {[llength $port] ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects [get_pins $pin]]}]
      set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
      if {[llength $loads] || ![llength [concat $port [get_pins -quiet $pin]]]} {
        lappend loaded $pin
      }
    }
    verdict [expr {[string match "Found*" [lindex $lines 0]] && [llength $loaded] == 0}] \
      "parasitics [file tail $file]: [lindex $lines 0] ([llength $loaded] of them with loads[expr {[llength $loaded] ? ", [lindex $loaded 0]" : ""}])"
  }
  if {$mode eq "func"} {
    annotation $views/${design}_slow.spef {}
    annotation $views/${design}_fast.spef {-name fast}

    # a figure of the whole block at SS
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    verdict [expr {abs($slack) < 1e4}] [format "timing func SS with the slow parasitics: worst setup slack %.1f ps" $slack]
  }
}

if {$part eq "cell"} {
  # the block as one cell: abstract and one timing model, linked into a one-instance top
  set lib $::env(VIEW_LIB)
  read_lef $views/$design.lef
  read_liberty $lib
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    verdict 0 "abstract $design.lef: no macro $design"
    exit 1
  }
  set width [expr {[$master getWidth] * $um}]
  set height [expr {[$master getHeight] * $um}]
  set pins [abstract_pins $master]

  # outline: the overlap shapes tile the block less one notch at its northeast corner
  set blocked [dict create]
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [microns $box]
  }
  set footprint [expr {[dict exists $blocked OVERLAP] ? [dict get $blocked OVERLAP] : {}}]
  set notch_x 0.0
  set notch_y 0.0
  set area 0.0
  foreach box $footprint {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    if {abs($y1 - $height) < 1e-6} {
      set notch_x [expr {max($notch_x, $x1)}]
    }
    if {abs($x1 - $width) < 1e-6} {
      set notch_y [expr {max($notch_y, $y1)}]
    }
  }
  set notch [list $notch_x $notch_y $width $height]
  set corner [expr {[llength $footprint] > 0 && $notch_x < $width - 1e-6 && $notch_y < $height - 1e-6
    && abs($area - ($width * $height - ($width - $notch_x) * ($height - $notch_y))) < 1e-3}]
  foreach box $footprint {
    if {[boxes_overlap $box $notch]} {
      set corner 0
    }
  }
  verdict [expr {$corner && $notch_x > 0 && $notch_y > 0}] \
    [format "abstract outline: %.3f x %.3f um, %d overlap rectangles, notch x %.3f to %.3f, y %.3f to %.3f um" \
      $width $height [llength $footprint] $notch_x $width $notch_y $height]

  # M1 to M7 blocked over the L, and nothing on any layer over the notch
  set layers [lsort -dictionary [dict keys $blocked]]
  set over_notch {}
  dict for {layer boxes} $blocked {
    foreach box $boxes {
      if {[boxes_overlap $box $notch]} {
        lappend over_notch $layer
      }
    }
  }
  set over_notch [lsort -unique $over_notch]
  set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {[dict exists $blocked $layer] ? [continue] : $layer} }]
  verdict [expr {$corner && [llength $missing] == 0 && [llength $over_notch] == 0}] \
    "abstract obstructions on [join $layers {, }]; [expr {[llength $over_notch] ? "over the notch on [join $over_notch {, }]" : "none over the notch"}]"

  # pins: on the west edge on M4, on the north and south edges on M5, never on the east edge or the notch
  set sides [dict create]
  set misplaced {}
  dict for {name shapes} $pins {
    foreach shape $shapes {
      lassign $shape layer box
      lassign $box x0 y0 x1 y1
      if {$x0 <= 1e-6 && $layer eq "M4"} {
        set side west
      } elseif {$y0 <= 1e-6 && $layer eq "M5"} {
        set side south
      } elseif {abs($y1 - $height) < 1e-6 && $layer eq "M5" && $x1 <= $notch_x} {
        set side north
      } else {
        lappend misplaced "$name $layer $box"
        continue
      }
      dict incr sides $side
    }
  }
  verdict [expr {[llength $misplaced] == 0}] \
    "abstract pins: [join [lmap {side count} $sides { string cat "$side $count" }] {, }][expr {[llength $misplaced] ? ", off the edges: [lindex $misplaced 0]" : ""}]"

  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set count 0
    set layer_names {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        incr count
        lappend layer_names [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$term getName] [$term getSigType] $count on [lsort -unique $layer_names]"
  }
  verdict [expr {[llength $supplies] == 2 && [string match "* on M9" [lindex $supplies 0]] && [string match "* on M9" [lindex $supplies 1]]}] \
    "abstract supply pins: [join $supplies {, }]"

  # the model has the abstract's pins
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    verdict 0 "model [file tail $lib]: no cell $design"
    exit 1
  }
  # bits only, without the bus ports themselves
  set names [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]
  set buses [lsort -unique [lmap name $names { expr {[regexp {^(\w+)\[} $name -> base] ? $base : [continue]} }]]
  set model_pins [lsort [lmap name $names { expr {$name in $buses ? [continue] : $name} }]]
  verdict [expr {$model_pins eq [lsort [dict keys $pins]]}] \
    "model [file tail $lib]: [llength $model_pins] pins, the abstract [dict size $pins]"

  # one-instance top with a port for every pin, buses by their widths
  set buses [dict create]
  foreach name [dict keys $pins] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  foreach base [lsort [dict keys $buses]] {
    set indices [dict get $buses $base]
    set direction [string tolower [[$master findMTerm [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]] getIoType]]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  $direction $range$base;"
  }
  set top ${design}_top
  set wrapper $::env(FLOW_OUT)/$top.v
  set file [open $wrapper w]
  puts $file "module $top ([join [lsort [dict keys $buses]] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ([join [lmap base [lsort [dict keys $buses]] { string cat ".$base" "($base)" }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design $top
  verdict [expr {[llength [get_pins u_block/*]] == [dict size $pins]}] \
    "top $top: [llength [get_cells *]] instance of $design with [llength [get_pins u_block/*]] pins"

  # one arc: clock to ac_ready into 6 fF, the clock propagated so that the model's clock tree delay counts
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load 6 [get_ports ac_ready]
  set_output_delay 0 -clock clk [get_ports ac_ready]
  set ends [find_timing_paths -to [get_ports ac_ready] -path_delay max]
  if {[llength $ends] == 0} {
    verdict 0 "model arc clk to ac_ready: none"
  } else {
    set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    verdict [expr {$arrival > 0}] [format "model arc clk to ac_ready: %.1f ps into 6 fF" $arrival]
  }
}

exit [expr {$failures > 0}]
