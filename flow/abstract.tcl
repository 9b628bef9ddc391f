source [file join [file dirname [info script]] setup.tcl]
read_db $out/6_final.odb
set block [ord::get_db_block]

# pins and supply pins as the router writes them; its obstructions cover the die on every layer, the
# notch included, so flow/abstract_obs.py replaces them from the outline written here
set work $::env(ABSTRACT_WORK)
write_abstract_lef -bloat_occupied_layers $work/$design.pins.lef

set um [expr {1.0 / [$block getDefUnits]}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value * $::um}] }
}
set die [$block getDieArea]
set outline [open $work/$design.outline.tsv w]
puts $outline "die\t-\t[join [microns $die] \t]"

# notch: the floorplan's placement blockage from the notch corner to the die's northeast corner
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    puts $outline "notch\t-\t[join [microns $box] \t]"
  }
}

# supply straps above the signal layers, other than the M9 pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        puts $outline "strap\tM8\t[join [microns $box] \t]"
      }
    }
  }
}

# pitch of each signal layer, for the clearance around the pins
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $outline "pitch\t[$layer getName]\t[format %.3f [expr {[$layer getPitch] * $um}]]"
  }
}
close $outline
