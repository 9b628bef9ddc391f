set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $reports/$stage.floorplan.rpt w]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set core_area [expr {$core_area - double($dx) * $dy}]
    puts $report [format "notch         %.3f %.3f %.3f %.3f um (%.3f x %.3f)" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
  }
}
set core_area [expr {$core_area / ($dbu * $dbu)}]
puts $report [format "die           %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core box      W %.3f H %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "L-shaped core %.1f um2" $core_area]

# utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells         %d, %.1f um2" $cells $cell_area]
puts $report [format "taps          %.1f um2" $tap_area]
puts $report [format "macros        %.1f um2" $macro_area]
puts $report [format "utilization   %.2f%% (cells and macros), %.2f%% with taps" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# macros, with the side their pins face
puts $report ""
puts $report [format "%-34s %-16s %9s %9s %-6s %s" macro master x y orient pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
  puts $report [format "%-34s %-16s %9.3f %9.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $side]
}

# pins by group and side
puts $report ""
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    puts $report [format "%-10s %d straps on %s" [$bterm getName] [llength $boxes] [join $layers ,]]
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set name [$bterm getName]
  set group [switch -glob $name {
    ac_* { string cat ac_ }
    pi_* - po_* { string cat pi_/po_ }
    scan_* - test_mode { string cat scan }
    h* - irq { string cat ahb }
    default { set name }
  }]
  set position [expr {$side in {left right} ? $y : $x}]
  set key "$group $side"
  if {[dict exists $pins $key]} {
    lassign [dict get $pins $key] count low high
    dict set pins $key [list [incr count] [expr {min($low, $position)}] [expr {max($high, $position)}]]
  } else {
    dict set pins $key [list 1 $position $position]
  }
}
puts $report [format "%-10s %-7s %6s %s" pins side count span_um]
dict for {key figures} $pins {
  lassign $figures count low high
  puts $report [format "%-10s %-7s %6d %.2f-%.2f" {*}$key $count $low $high]
}

# register-file fence and where its cells stand
puts $report ""
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  foreach box [$region getBoundaries] {
    set fence_area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    puts $report [format "region %s (%s): %.3f %.3f %.3f %.3f um, %.1f um2, %.1f%% of the core, %d cells" \
      [$region getName] [$region getRegionType] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
      $fence_area [expr {100.0 * $fence_area / $core_area}] [llength $members]]
  }
  set placed [lmap inst $members { expr {[$inst isPlaced] ? $inst : [continue]} }]
  if {[llength $placed] > 0} {
    set xs {}
    set ys {}
    foreach inst $placed {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    puts $report [format "region %s cells span %.3f %.3f %.3f %.3f um" [$region getName] \
      [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
      [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]]
  }
}
close $report
set report [open $reports/$stage.floorplan.rpt]
puts [read $report]
close $report
