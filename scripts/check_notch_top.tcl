set platform $::env(PLATFORM_DIR)
set design $::env(TOP)
set abstract $::env(NOTCH_ABSTRACT)
set out $::env(NOTCH_TOP_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

set failures 0
proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

# kit views and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]

# the kit's technology LEF has its OVERLAP layer commented out, and a later LEF cannot add a layer to a
# technology once read, so the layer is made in the database before the abstract is read
odb::dbTechLayer_create $tech OVERLAP OVERLAP

foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $abstract
read_lef $platform/lef/fakeram_256x64.lef

set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} {
  expr {round($value * $::dbu)}
}
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $::dbu}] }
}
proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set master [$db findMaster $design]
set ram_master [$db findMaster fakeram_256x64]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
if {$master eq "NULL" || $ram_master eq "NULL" || $buffer_master eq "NULL"} {
  verdict 0 "views: $design [expr {$master eq "NULL" ? "missing" : "read"}], fakeram_256x64 [expr {$ram_master eq "NULL" ? "missing" : "read"}]"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# notch of the integration notes, in the block's own coordinates
set notch [list [dbu 134.244] [dbu 88.830] $width $height]
lassign $notch notch_x notch_y

# abstract: overlap shapes tile the L exactly, and nothing lies over the notch
set footprint {}
set overlap_area 0
set notch_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [corners $box]
  if {$layer eq "OVERLAP"} {
    lappend footprint $shape
    set overlap_area [expr {$overlap_area + wide([$box getDX]) * [$box getDY]}]
  }
  if {[boxes_overlap $shape $notch]} {
    lappend notch_layers $layer
  }
}
set crossed 0
foreach a $footprint {
  foreach b $footprint {
    if {$a ne $b && [boxes_overlap $a $b]} {
      incr crossed
    }
  }
}
set l_area [expr {wide($width) * $height - wide($width - $notch_x) * ($height - $notch_y)}]
set um2 [expr {double($dbu) * $dbu}]
verdict [expr {[llength $footprint] > 0 && $crossed == 0 && $overlap_area == $l_area && "OVERLAP" ni $notch_layers}] \
  [format "abstract footprint: %d overlap rectangles, %.1f um2, the L %.1f um2" [llength $footprint] [expr {$overlap_area / $um2}] [expr {$l_area / $um2}]]
set notch_layers [lsort -unique $notch_layers]
verdict [expr {[llength $notch_layers] == 0}] \
  "abstract notch: [expr {[llength $notch_layers] ? "obstructions over it on [join $notch_layers {, }]" : "no obstruction over it on any layer"}]"

# top: the block with a margin for the top's ports and routes, an empty netlist linked so that the
# floorplan commands accept the block
set netlist [open $out/notch_top.v w]
puts $netlist "module notch_top ();\nendmodule"
close $netlist
read_verilog $out/notch_top.v
link_design notch_top
set top [ord::get_db_block]

set margin [dbu 10.8]
set die [list 0 0 [expr {double($width + 2 * $margin) / $dbu}] [expr {double($height + 2 * $margin) / $dbu}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros fixed (FIRM is DEF's FIXED): the block, and two fakeram_256x64 in its notch for the line buffers
set block_inst [odb::dbInst_create $top $master u_block]
$block_inst setOrigin $margin $margin
$block_inst setPlacementStatus FIRM

set rams {}
foreach index {0 1} offset {10.8 39.96} {
  set ram [odb::dbInst_create $top $ram_master u_line_buffer$index]
  $ram setOrigin [expr {$margin + $notch_x + [dbu $offset]}] [expr {$margin + $notch_y + [dbu 8.1]}]
  $ram setPlacementStatus FIRM
  lappend rams $ram
}

# buffers in the notch, one in its inner corner and one on each line buffer's clock. The placement check
# lets blocks overlap each other, so standard cells are what it can judge against the block's footprint.
set buffers {}
foreach name {corner clock0 clock1} x_offset {0 5.4 34.56} y_offset {0 16.2 16.2} {
  set buffer [odb::dbInst_create $top $buffer_master u_notch_$name]
  set y [expr {$margin + $notch_y + [dbu $y_offset]}]
  foreach row [$top getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $buffer setOrient [$row getOrient]
    }
  }
  $buffer setLocation [expr {$margin + $notch_x + [dbu $x_offset]}] $y
  $buffer setPlacementStatus FIRM
  lappend buffers $buffer
}

# block pins by edge, in the block's own coordinates
set edges [dict create west {} north {} south {}]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  if {[$box xMin] == 0} {
    dict lappend edges west [list [$box yMin] $term]
  } elseif {[$box yMin] == 0} {
    dict lappend edges south [list [$box xMin] $term]
  } elseif {[$box yMax] == $height} {
    dict lappend edges north [list [$box xMin] $term]
  }
}

# eight pins of each edge, spread along it
set sample_size 8
proc sample {entries} {
  set entries [lsort -integer -index 0 $entries]
  set last [expr {[llength $entries] - 1}]
  set steps [expr {min($::sample_size, $last + 1) - 1}]
  set picked {}
  for {set index 0} {$index <= $steps} {incr index} {
    lappend picked [lindex $entries [expr {$steps ? $index * $last / $steps : 0}] 1]
  }
  return $picked
}

# nets: west and south pins to top ports, north pins to the line buffers, and each line buffer's
# clock, enable and write enable from top ports, the clock through its buffer in the notch
set groups [dict create]
proc join_pins {group name terms} {
  set net [odb::dbNet_create $::top $name]
  foreach term $terms {
    if {[llength $term] == 1} {
      odb::dbBTerm_create $net $term
    } else {
      lassign $term inst pin
      [$inst findITerm $pin] connect $net
    }
  }
  dict lappend ::groups $group $net
}

foreach edge {west south} {
  set index 0
  foreach term [sample [dict get $edges $edge]] {
    join_pins $edge ${edge}_$index [list [list $block_inst [$term getName]] ${edge}_port$index]
    incr index
  }
}
set index 0
foreach term [sample [dict get $edges north]] {
  set ram [lindex $rams [expr {$index % 2}]]
  set ram_pin [expr {[$term getIoType] eq "OUTPUT" ? "wd_in\[$index\]" : "rd_out\[$index\]"}]
  join_pins north north_$index [list [list $block_inst [$term getName]] [list $ram $ram_pin]]
  incr index
}
foreach ram $rams buffer [lrange $buffers 1 end] {
  set name [$ram getName]
  join_pins notch ${name}_clock [list ${name}_clock_port [list $buffer A]]
  join_pins notch ${name}_clk [list [list $buffer Y] [list $ram clk]]
  foreach pin {ce_in we_in} {
    join_pins notch ${name}_$pin [list ${name}_${pin}_port [list $ram $pin]]
  }
}
set net_count [llength [concat {*}[dict values $groups]]]
set short_edges {}
dict for {edge terms} $edges {
  if {[llength $terms] < $sample_size} {
    lappend short_edges $edge
  }
}
verdict [expr {[llength $short_edges] == 0}] \
  "top: $net_count nets, to $sample_size of the block's [join [lmap edge {west north south} { string cat "[llength [dict get $edges $edge]] $edge" }] {, }] pins each and to the line buffers"

place_pins -hor_layers M4 -ver_layers M5

# placement: the tool's own checks on every instance
set placement_failed [catch {tee -variable placement_log {check_placement -verbose}} message]
set findings [lmap line [split $placement_log \n] { expr {[regexp {^\[WARNING DPL-\d+\] (.*)|^ (u_.*)} $line] ? [string trim $line] : [continue]} }]
verdict [expr {!$placement_failed}] \
  "placement check: [llength [$top getInsts]] instances, the block, 2 line buffers and 3 buffers in the notch, [expr {$placement_failed ? "$message, [join $findings {; }]" : "no failure"}]"

# the line buffers' outlines against the block's footprint, which the placement check leaves out, and
# against the bounding box where the abstract has no overlap shapes
set clashes {}
set outline [expr {[llength $footprint] ? $footprint : [list [list 0 0 $width $height]]}]
foreach ram $rams {
  set ram_shape [corners [$ram getBBox]]
  foreach shape $outline {
    lassign $shape x0 y0 x1 y1
    if {[boxes_overlap $ram_shape [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]} {
      lappend clashes [$ram getName]
    }
  }
}
verdict [expr {[llength $clashes] == 0}] \
  "line buffers apart from the block's footprint: [join [lmap ram $rams { string cat "[$ram getName] at [microns [$ram getBBox]]" }] {, }][expr {[llength $clashes] ? ", overlapping: [join [lsort -unique $clashes] {, }]" : ""}]"

# global route on the block's signal layers
set_routing_layers -signal M2-M7
file delete $out/congestion.rpt
set route_failed [catch {tee -variable route_log [list global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt]} message]
set totals [regexp -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log]
set routed [regexp -inline -line {\[INFO GRT-0014\] Routed nets: (\d+)} $route_log]
if {$route_failed || [llength $totals] != 4 || [llength $routed] != 2} {
  verdict 0 "global route: [expr {$route_failed ? $message : "no congestion total or routed net count in the router's report"}]"
  exit 1
}
set overflow [lindex $totals 3]
verdict [expr {$overflow == 0 && [lindex $routed 1] == $net_count}] "global route: [lindex $routed 1] of $net_count nets routed, total overflow $overflow"

# nets in the router's congestion markers
set congested [dict create]
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict incr congested $name
    }
  }
  close $report
}
if {$overflow > 0 && [dict size $congested] == 0} {
  verdict 0 "global route: overflow $overflow but no net in $out/congestion.rpt"
}

# every pin of each group under a guide of its own layer, and no congestion on its nets
proc pin_shapes {net} {
  set shapes {}
  foreach term [$net getITerms] {
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend shapes [list "[[$term getInst] getName]/[[$term getMTerm] getName]" $layer [corners [$term getBBox]]]
  }
  foreach term [$net getBTerms] {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    lappend shapes [list [$term getName] [$box getTechLayer] [corners [$term getBBox]]]
  }
  return $shapes
}
foreach group {west south north notch} {
  set pins 0
  set unreached {}
  set crowded {}
  foreach net [dict get $groups $group] {
    foreach shape [pin_shapes $net] {
      lassign $shape name layer box
      incr pins
      set covered 0
      foreach guide [$net getGuides] {
        lassign [corners [$guide getBox]] x0 y0 x1 y1
        if {[$guide getLayer] eq $layer && $x0 <= [lindex $box 2] && [lindex $box 0] <= $x1 && $y0 <= [lindex $box 3] && [lindex $box 1] <= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend unreached $name
      }
    }
    if {[dict exists $congested [$net getName]]} {
      lappend crowded "[$net getName] ([dict get $congested [$net getName]])"
    }
  }
  set nets [llength [dict get $groups $group]]
  verdict [expr {[llength $unreached] == 0 && [llength $crowded] == 0}] \
    "route $group: $nets nets, [expr {$pins - [llength $unreached]}] of $pins pins under a guide on their layer[expr {[llength $unreached] ? " (not [join $unreached {, }])" : ""}], [expr {[llength $crowded] ? "[llength $crowded] nets in overflowing gcells: [join $crowded {, }]" : "no net in an overflowing gcell"}]"
}

exit [expr {$failures > 0}]
