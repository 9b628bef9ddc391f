# the last row under the notch has its VDD rail on the notch's edge, where no strap reaches it inside the
# outline, so its cells draw their current along the rail from the west; east of the notch's corner the row
# holds no logic, only its taps and end cap, which the blockages leave out
set row_y0 [expr {$notch_y - $row_height}]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < $notch_y && [$box yMax] > $row_y0 && [$box xMax] > $notch_x} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set start $notch_x
set count 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span x0 x1
  if {$x0 > $start} {
    odb::dbBlockage_create $block $start $row_y0 $x0 $notch_y
    incr count
  }
  set start [expr {max($start, $x1)}]
}
if {$start < $core_x1} {
  odb::dbBlockage_create $block $start $row_y0 $core_x1 $notch_y
  incr count
}
puts [format "notch row: no logic in %.3f %.3f %.3f %.3f um, %d blockages around %d taps and end caps" \
  [expr {$notch_x * $um}] [expr {$row_y0 * $um}] [expr {$core_x1 * $um}] [expr {$notch_y * $um}] $count [llength $fixed]]
