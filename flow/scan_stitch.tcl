set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_cell [[ord::get_db] findMaster $buffer_master]

# clock of a net: up through buffers, inverters and clock gates to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# drivers left without loads, back to the last shared net
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]} }]
    if {[llength $outputs] > 0} {
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# clock domain of every register and macro
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  dict set domain $inst [clock_source [$pin getNet]]
  if {[$master getName] eq $scan_master} {
    lappend flops $inst
  }
}

# a flop whose data cone reaches a register of the other clock within four levels is the first
# stage of a crossing, and a chain must not end on one
proc first_stage {flop} {
  global domain
  set own [dict get $domain $flop]
  set nets [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $domain $inst]} {
          if {[dict get $domain $inst] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# location order: bands of 10 um, alternately west to east and east to west
proc serpentine {insts} {
  set band [expr {10 * [[ord::get_db_block] getDefUnits]}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yCenter] / $band}]
    set x [expr {$row % 2 ? -[$box xCenter] : [$box xCenter]}]
    lappend keyed [list [expr {wide($row) * 1000000000 + $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# chains: seven on clk, one on hclk
set chain_clocks {clk clk clk clk clk clk clk hclk}
set members [dict create clk {} hclk {}]
foreach flop $flops {
  set clock [dict get $domain $flop]
  if {![dict exists $members $clock]} {
    error "scan flop [$flop getName] is clocked from '$clock', not clk or hclk"
  }
  dict lappend members $clock $flop
}
set chains {}
dict for {clock list} $members {
  set ordered [serpentine $list]
  set count [llength [lsearch -all $chain_clocks $clock]]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $ordered]} {incr first $length} {
    lappend chains [list $clock [lrange $ordered $first [expr {$first + $length - 1}]]]
  }
}

# a chain that would end on a crossing's first stage ends on its last other flop instead
set index 0
set table [open $reports/scan_chains.rpt w]
set order [open $out/scan_chains.txt w]
foreach clock $chain_clocks {
  set position [lsearch -index 0 $chains $clock]
  set chain [lindex $chains $position 1]
  set chains [lreplace $chains $position $position]
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
  if {$last < 0} {
    error "scan chain $index holds only first stages of crossings"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  # scan_in, flops in order, a buffer to scan_out
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN]]
    puts $order "$index [$flop getName]"
  }
  # the tie that held scan_out low goes once nothing else uses it
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  remove_unloaded $old
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_cell "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $chain end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $table [format "chain %d  %-4s %5d flops  first %s  last %s" $index $clock [llength $chain]     [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $order

# scan enable tree: leaf buffers for 24 enables each, trunk buffers for 12 of those, one root
# buffer at the centre of what is left, so that the port sees a single load
set trunk_cell [[ord::get_db] findMaster $trunk_master]
set root [[$block findBTerm scan_en] getNet]
set sinks [lmap flop $flops { $flop findITerm SE }]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend sinks $iterm
  }
}
set level 0
while {$level == 0 || [llength $sinks] > 1} {
  set fanout [expr {$level == 0 ? 24 : 12}]
  set cell [expr {$level == 0 ? $buffer_cell : $trunk_cell}]
  set by_inst [dict create]
  foreach iterm $sinks {
    dict set by_inst [$iterm getInst] $iterm
  }
  set ordered [serpentine [dict keys $by_inst]]
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set name "scan_en_tree_${level}_[llength $drivers]"
    # buffer and net apart, since a written netlist may not give an instance and a net one name
    set buffer [odb::dbInst_create $block $cell ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    set fence ""
    foreach inst $group {
      [dict get $by_inst $inst] connect $net
      set box [$inst getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      set fence [expr {$fence eq "" || $fence eq [$inst getGroup] ? [$inst getGroup] : "NULL"}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $buffer
    }
    lappend drivers [$buffer findITerm A]
  }
  set sinks $drivers
  incr level
}
[lindex $sinks 0] connect $root
puts $table "scan_en tree: $level levels of buffers"
close $table

set report [open $reports/scan_chains.rpt]
puts [read $report]
close $report
