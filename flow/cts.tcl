source [file join [file dirname [info script]] setup.tcl]
set stage 4_cts
set checkpoint 3_place
source [file join [file dirname [info script]] load.tcl]

# scan_en tree: its buffers and inverters, the scan enables that it reaches with the right polarity, its
# depth, its widest fanout and the loads of the port itself
proc scan_enable_tree {} {
  set nets [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
  set root_loads [llength [[lindex $nets 0 0] getITerms]]
  set cells {}
  set reached 0
  set levels 0
  set widest 0
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net inverted
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set widest [expr {max($widest, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend cells $inst
          lappend next [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
          incr reached
        }
      }
    }
    set nets $next
    incr levels
  }
  return [list $cells $reached $levels $widest $root_loads]
}
set scan_enables [llength [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]]
incr scan_enables [llength [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]]

# scan_en is held by case analysis in both modes, so repair sees no timing on its tree and would shrink its
# cells for area until their slew breaks the limit; the tree keeps the cells that placement gave it
foreach inst [lindex [scan_enable_tree] 0] {
  $inst setDoNotTouch 1
}

# a buffer at every signal port but the clocks and the unread inputs, so that no port meets logic directly
# buffer_ports passes over some inputs (test_mode, which case analysis holds in both modes, and hresetn),
# which get theirs by name, and repair would remove some later, so every port buffer is kept as it is
buffer_ports -inputs -outputs -buffer_cell $buffer_master
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [get_full_name [insert_buffer -net $name -buffer_cell $buffer_master \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]]
  } else {
    error "output $name has no buffer of its own"
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"
detailed_placement

# the SRAM clock pins leave the clock net while the tree is built, because the tree builder would give
# them a macro tree of their own, clocked well before the registers that face them
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# register tree from clk and hclk
set clock_buffers [lmap size {4 6f 8 12f} { string cat BUFx${size}_ASAP7_75t_L }]
set skew_limit 30
# clock pin slew is held to 60 ps at the typical corner, so the slow corner aims there too
set clock_slew_limit 60
clock_tree_synthesis -root_buf $trunk_master -buf_list $clock_buffers -max_skew $skew_limit -max_slew $clock_slew_limit
report_cts -out_file $reports/$stage.cts.rpt

# port of a clock net, up through buffers and inverters only, so a net behind a clock gate has none
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers of each ungated register tree, by clock port
set leaves [dict create]
set visited [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set root [tree_root $net]
  foreach iterm [$net getITerms] {
    if {$root ne "" && [$iterm isOutputSignal]} {
      dict lappend leaves $root [$iterm getInst]
    }
  }
}

# each SRAM hangs on the register tree through a buffer of its own, driven from the same net as the
# nearest leaf buffer, so that its clock arrives with the registers around it
# the clock pin takes 25 fF, and a BUFx6f drives it as fast as a leaf buffer drives its registers
set macro_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
dict for {pin port} $macro_clocks {
  set box [$pin getBBox]
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $port] {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  # buffer and net apart, since a written netlist may not give an instance and a net one name
  set name clock_macro_buffer_$index
  set buffer [odb::dbInst_create $block $macro_clock_master $name]
  set net [odb::dbNet_create $block clock_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s, beside leaf %s %.1f um away" [[$pin getInst] getName] $name [$nearest getName] \
    [expr {double($best) / $dbu}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints

# setup, then hold at both corners and in both modes, the SRAMs' 50 ps hold time included
repair_timing -setup -setup_margin 5
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# scan_en: the port drives one cell, and every scan enable hangs below it on buffers and inverter pairs alone
lassign [scan_enable_tree] tree_cells reached levels widest root_loads
puts "scan_en tree: $levels levels, widest fanout $widest, $reached of $scan_enables scan enables"
if {$root_loads != 1 || $reached != $scan_enables} {
  error "scan_en has no buffer tree: the port drives $root_loads loads and reaches $reached of $scan_enables scan enables through buffers"
}

write_db $out/$stage.odb
write_def $out/$stage.def

source [file join [file dirname [info script]] report_timing.tcl]
