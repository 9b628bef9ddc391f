source [file join [file dirname [info script]] setup.tcl]
set stage 3_place

set results {}
proc record {name passed detail} {
  global results
  lappend results $passed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

# a check that stops on an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} error]} {
    record $name 0 "could not be checked ($error)"
  }
}

proc bounded {slack} {
  return [expr {[string is double -strict $slack] && $slack < 1e29}]
}

# boxes that share more than an edge
proc overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

proc first_names {names} {
  set shown [join [lrange $names 0 4] ", "]
  return [expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}]
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $out/$stage.odb
set block [ord::get_db_block]

# constraints whose objects match nothing
set sdc $::env(SDC_FUNC)
set sdc_read 0
check sdc {
  set sdc_log ""
  set failed [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} error]
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
  set unmatched [lsearch -all -inline -regexp $messages {not found}]
  set other [lmap line $messages { expr {$line in $unmatched ? [continue] : $line} }]
  if {$failed} {
    lappend other "read_sdc stopped: $error"
  } else {
    set sdc_read 1
  }
  record sdc [expr {[llength $messages] == 0 && !$failed}] \
    "[llength $unmatched] objects not found, [llength $other] other messages while reading $sdc[expr {[llength $messages] ? ": [first_names $messages]" : ""}]"
}

# check_setup findings by kind, with the objects it lists
set findings [dict create]
check setup {
  if {!$sdc_read} {
    error "the constraints were not read"
  }
  tee -quiet -variable setup_log {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock}
  set kind ""
  foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
      dict set findings $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> object]} {
      dict lappend findings $kind [string trim $object]
    } elseif {[string trim $line] ne ""} {
      error "unread check_setup line '$line'"
    }
  }
  set known [dict create inputs {} outputs {} endpoints {} unclocked {}]
  dict for {kind objects} $findings {
    switch -regexp -- $kind {
      {input ports? missing} { dict lappend known inputs {*}$objects }
      {output ports? missing} { dict lappend known outputs {*}$objects }
      {unconstrained endpoints?} { dict lappend known endpoints {*}$objects }
      {unclocked} { dict lappend known unclocked {*}$objects }
      default { error "unread check_setup finding '$kind'" }
    }
  }
}

# unconstrained endpoints: the worst path to every endpoint, and those that check_setup names
check endpoints {
  if {!$sdc_read} {
    error "the constraints were not read"
  }
  set endpoints 0
  set unbounded {}
  foreach path [find_timing_paths -path_delay max -unconstrained -group_path_count 100000000 -endpoint_path_count 1] {
    incr endpoints
    if {![bounded [get_property $path slack]]} {
      lappend unbounded [get_full_name [get_property $path endpoint]]
    }
  }

  # check_setup also names endpoints that only a set_max_delay from an unclocked port reaches
  set flagged [dict get $known endpoints]
  foreach name $flagged {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports $name]
    }
    set paths [find_timing_paths -to $object -path_delay max -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set slacks [lmap path $paths { get_property $path slack }]
    if {[llength $slacks] == 0 || 0 in [lmap slack $slacks { bounded $slack }]} {
      lappend unbounded $name
    }
  }
  set unbounded [lsort -unique [concat $unbounded [dict get $known unclocked]]]
  record endpoints [expr {[llength $unbounded] == 0}] [expr {[llength $unbounded] ?
    "[llength $unbounded] of $endpoints endpoints unconstrained or unclocked: [first_names $unbounded]" :
    "0 of $endpoints endpoints unconstrained, the [llength $flagged] that check_setup lists are bounded by set_max_delay"}]
}

# ports without a port delay, such as resets and scan, must be bounded on every path
check ports {
  if {!$sdc_read} {
    error "the constraints were not read"
  }
  set loose {}
  set counted 0
  foreach {meaning direction} {inputs -from outputs -to} {
    foreach name [dict get $known $meaning] {
      incr counted
      foreach path [find_timing_paths $direction [get_ports $name] -path_delay max -unconstrained \
          -group_path_count 100000000 -endpoint_path_count 1] {
        if {![bounded [get_property $path slack]]} {
          lappend loose $name
          break
        }
      }
    }
  }
  record ports [expr {[llength $loose] == 0}] [expr {[llength $loose] ?
    "[llength $loose] ports without a port delay have unbounded paths: [first_names $loose]" :
    "$counted ports without a port delay, every path of each bounded by set_max_delay"}]
}

# legal placement
check placement {
  set placement_log ""
  set failed [catch {tee -quiet -variable placement_log {check_placement -verbose}} error]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) DPL-\d+\].*$} $placement_log]
  set cells [llength [$block getInsts]]
  record placement [expr {!$failed && [llength $faults] == 0}] [expr {[llength $faults] || $failed ?
    [join [concat $faults [expr {$failed ? [list $error] : {}}]] "; "] : "$cells instances legal"}]
}

# macros: placed, on the grid, inside the L-shaped core and apart
check macros {
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      lappend blockages [$blockage getBBox]
    }
  }
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach blockage $blockages {
      if {[overlap $blockage $box]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      if {[overlap [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  record macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] :
    "[llength $macros] macros placed on the grid, inside the core, clear of the notch and of each other"}]
}

# supplies: every supply pin on VDD or VSS, and each net in one piece
# the cells that placement adds (repair and scan buffers) are joined to the supplies only by the
# global_connect of a later stage, so the check runs it first with the rules stored in the database
check supplies {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  global_connect
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set grid_faults {}
  foreach net {VDD VSS} {
    set grid_log ""
    if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net]} error]} {
      set parts [regexp -all -inline -line {^\[WARNING PSM-\d+\] Unconnected instance.*$} $grid_log]
      lappend grid_faults "$net $error, [llength $parts] unconnected instance pins"
    }
  }
  record supplies [expr {[llength $faults] == 0 && [llength $grid_faults] == 0 && $pins > 0}] [expr {
    [llength $faults] || [llength $grid_faults] ?
    "[llength $faults] supply pins off VDD and VSS[expr {[llength $faults] ? " ([first_names $faults])" : ""}], grid faults: [expr {[llength $grid_faults] ? [join $grid_faults "; "] : "none"}]" :
    "$pins supply pins on VDD and VSS after global_connect ($open were open in the database), VDD and VSS grids each in one piece"}]
}

set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
