source flow/setup.tcl
set stage 6_final
set eco_out $out

# start: the routed and filled database of the frozen flow
set out $::env(ECO_START_DIR)
set checkpoint 6_final
set ::clock_tree_built 1
source flow/load.tcl
set out $eco_out
set reports $out/reports
file mkdir $reports

source $::env(ECO_CHANGE)
foreach list {eco_drivers eco_added} {
  if {![info exists $list]} {
    set $list {}
  }
}
set db [ord::get_db]
set log [open $reports/eco_changes.rpt w]

# start cells and their places, to show afterwards that none of them moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
remove_fillers
global_route -start_incremental

# a port's net inside the block: after the hold and port buffers that lead from it one to one
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

# nets of the patched netlist: the cones' inputs map to existing nets, their gates' outputs to new ones
set net_map [dict create]
foreach source $eco_sources {
  lassign $source net kind name pin
  if {$kind eq "port"} {
    dict set net_map $net [port_net $name]
  } else {
    set net_of_pin [[[find_inst $name] findITerm $pin] getNet]
    if {$net_of_pin eq "NULL"} {
      error "$name/$pin drives no net"
    }
    dict set net_map $net $net_of_pin
  }
}
proc new_net {name} {
  set block [ord::get_db_block]
  set full eco_$name
  if {[$block findNet $full] ne "NULL"} {
    error "net $full is already in the database"
  }
  return [odb::dbNet_create $block $full]
}

# a net that keeps its loads and takes its driver from the patched netlist: the patched net maps to it
set old_drivers {}
set swapped_nets {}
foreach swap $eco_drivers {
  lassign $swap name pin patched_net
  set iterm [[find_inst $name] findITerm $pin]
  dict set net_map $patched_net [$iterm getNet]
  puts $log "new driver for [[$iterm getNet] getName], driven by $name/$pin"
  lappend old_drivers $iterm
  lappend swapped_nets [$iterm getNet]
}

# the cones' gates, named after the patched netlist with an eco_ prefix; new registers keep the patched
# netlist's names, as the equivalence check and the crossings name them, with their brackets escaped as
# the database holds every other name, since the layout's readers take a bare bracket for a bus bit, and
# they are scan flops
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst_name eco_$name
  if {$name in $eco_added} {
    set master_name $scan_master
    set inst_name [string map {[ \\[ ] \\]} $name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "instance $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach pair $pins {
    lassign $pair pin net
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && ![dict exists $net_map $net]} {
      dict set net_map $net [new_net $net]
    }
  }
}
foreach iterm $old_drivers {
  $iterm disconnect
}
foreach inst $new_insts cell $eco_cells {
  foreach pair [lindex $cell 2] {
    lassign $pair pin net
    if {[lindex $cell 0] in $eco_added && $pin eq "CLK"} {
      continue
    }
    if {![dict exists $net_map $net]} {
      error "net $net of [$inst getName]/$pin has no driver in the change"
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}
puts $log "added [llength $new_insts] cells"

# a port buffer is dont_touch for the repairs, which an ECO may rewire
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# endpoints move to the new cones; the nets they leave are swept below
set left_nets {}
set touched_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint point net
  set new [dict get $net_map $net]
  if {[string first / $point] >= 0} {
    set iterm [[find_inst [file dirname $point]] findITerm [file tail $point]]
  } else {
    # an output port keeps its buffer, whose input moves
    set port_net [[$block findBTerm $point] getNet]
    set driver [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "output $point is driven by [$inst getName], not by a port buffer"
    }
    set iterm [$inst findITerm A]
  }
  set old [$iterm getNet]
  reconnect $iterm $new
  lappend left_nets $old
  lappend touched_nets $old $new
  puts $log "endpoint $point: [$old getName] -> [$new getName]"
}

# a load on the scan path: a scan input, or a buffer or delay cell that leads only to scan inputs or scan_out
proc scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_path $load]} {
      return 0
    }
  }
  return 1
}

# the gates that lost their nets to new drivers go, and their inputs are swept with the rest below
set old_gates {}
foreach iterm $old_drivers {
  set inst [$iterm getInst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend left_nets [$input getNet]
    }
  }
  lappend old_gates $inst
}
lappend touched_nets {*}$swapped_nets

# a new register takes the clock net and the scan enable of a register of its own clock, given by
# ECO_REGISTER_DONORS as pairs of clock port and instance name pattern, and follows it in its chain, so the
# clock tree keeps its branches and the chain its order around the new flops
set donors [expr {[info exists ::env(ECO_REGISTER_DONORS)] ? $::env(ECO_REGISTER_DONORS) : {}}]
set chain_after [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {$name ni $eco_added} {
    continue
  }
  set clock [lindex [lsearch -inline -index 0 $pins CLK] 1]
  if {![dict exists $donors $clock]} {
    error "register $name on $clock has no donor in ECO_REGISTER_DONORS"
  }
  set matches [lmap inst [$block getInsts] { expr {[string match [dict get $donors $clock] [$inst getName]] && $inst ni $new_insts ? $inst : [continue]} }]
  if {[llength $matches] != 1 || [[[lindex $matches 0] getMaster] getName] ne $scan_master} {
    error "the donor pattern of $clock matches [llength $matches] instances, not one scan flop"
  }
  set donor [lindex $matches 0]
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect [[$donor findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$donor findITerm SE] getNet]
  if {![dict exists $chain_after [$donor getName]]} {
    dict set chain_after [$donor getName] {}
  }
  set before [lindex [concat [list [$donor getName]] [dict get $chain_after [$donor getName]]] end]
  set before_out [[[$block findInst $before] findITerm QN] getNet]
  set flop_out [[$inst findITerm QN] getNet]
  foreach iterm [$before_out getITerms] {
    if {[$iterm isInputSignal] && [scan_path $iterm]} {
      reconnect $iterm $flop_out
      puts $log "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$flop_out getName] (was [$before_out getName])"
    }
  }
  [$inst findITerm SI] connect $before_out
  lappend touched_nets $before_out $flop_out [[$donor findITerm CLK] getNet]
  dict lappend chain_after [$donor getName] $name
  puts $log "new register $name on $clock after $before in its chain"
}

# removed registers leave their scan chain, whose next element takes their scan input
set removed_insts {}
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [scan_path $iterm]} {
      reconnect $iterm $scan_in
      lappend touched_nets $scan_in
      puts $log "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$scan_in getName] (was [$output getName])"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend left_nets $net
    }
  }
  lappend removed_insts $name
  odb::dbInst_destroy $inst
  puts $log "removed register $name"
}

# gates that drive nothing any more, back through their cones
proc sweep {net} {
  global removed_insts log
  if {$net eq "NULL" || [catch {$net getName}]} {
    return
  }
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set driven [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]} }]
    if {[llength $driven] > 0} {
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    lappend removed_insts [$inst getName]
    puts $log "removed gate [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}
foreach inst $old_gates {
  lappend removed_insts [$inst getName]
  puts $log "removed gate [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $left_nets] {
  if {![catch {$net getName}]} {
    sweep $net
  }
}
puts $log "removed [llength $removed_insts] cells"

# new cells start at the mean place of what they connect to, then legalize beside it; start cells are
# locked so that only new cells move
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$peer getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
# a cell that connects only to new cells waits for a later pass
foreach pass {1 2 3} {
  foreach inst $new_insts {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to nothing placed"
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $log [format "placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} name]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
puts $log "nets routed again: [llength $rerouted]"
foreach name $rerouted {
  puts $log "  rerouted $name"
}
close $log

# detailed routing of the changed nets on the thread count of setup.tcl
proc route_detail {name} {
  global reports
  detailed_route -output_drc $reports/$name.drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  return [drt::detailed_route_num_drvs]
}
set first_violations [route_detail 6_eco_route]

# setup and hold on the extracted wires; the repair's cells are placed beside their nets, start cells locked
proc cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
proc masters {} {
  return [lmap inst [[ord::get_db_block] getInsts] { string cat [$inst getName] [[$inst getMaster] getName] }]
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before_cells [cell_count]
set before_masters [masters]

# the repair works only on the ECO's cells and nets: everything else is dont_touch while it runs, so that
# the margins do not start work on paths that the change did not touch
set held_insts {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set open_nets [dict create]
foreach net $touched_nets {
  if {![catch {$net getName} name]} {
    dict set open_nets $name 1
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired [expr {[cell_count] != $before_cells || [masters] ne $before_masters}]
if {$repaired} {
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" \
        && [dict get $start_places [$inst getName]] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}
global_route -end_incremental
set violations $first_violations
if {$repaired} {
  set violations [route_detail 6_eco_repair]
}

# cells that the repair added, with their places
set log [open $reports/eco_changes.rpt a]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && $inst ni $new_insts} {
    lassign [$inst getLocation] x y
    puts $log [format "repair added %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $log

# fill and supplies, as the frozen flow does
filler_placement [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# start cells that moved, changed master or went, against the start database
set moved {}
set resized {}
set gone {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
    continue
  }
  lassign $place master x y
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {[$inst getMaster] ne $master} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    lappend moved $name
  }
}
set gone_fill [llength [lmap name $gone { expr {[string match FILLER* [[lindex [dict get $start_places $name] 0] getName]] ? 1 : [continue]} }]]
set summary [open $reports/6_eco.summary.rpt w]
puts $summary "start cells removed [expr {[llength $gone] - $gone_fill}] (fillers aside), moved [llength $moved], resized [llength $resized]"
foreach name $moved {
  puts $summary "  moved $name"
}
foreach name $resized {
  puts $summary "  resized $name"
}
puts $summary "router violations $violations, $first_violations after the first routing"
puts $summary "repair by the timing repair: [expr {$repaired ? "cells added or resized" : "nothing to repair"}]"

# every signal net that has loads has one driver
set undriven 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$loads > 0 && $drivers != 1} {
    puts $summary "net [$net getName] has $drivers drivers and $loads loads"
    incr undriven
  }
}
puts $summary "nets with loads and no single driver: $undriven"
close $summary
if {$undriven > 0 || $violations > 0} {
  error "ECO layout not clean: $undriven badly driven nets, $violations router violations; see $reports/6_eco.summary.rpt"
}

# scan chains without the removed registers, in the frozen flow's formats
proc plain {name} {
  return [string map {\\ ""} $name]
}
set gone_flops [lmap name $eco_removed { plain $name }]
set chains [dict create]
set order_in [open $::env(ECO_START_DIR)/scan_chains.txt]
set order_out [open $out/scan_chains.txt w]
set added_after [dict create]
dict for {donor names} $chain_after {
  dict set added_after [plain $donor] $names
}
# a removed register leaves its place to the new registers that followed it, since the chain keeps them
while {[gets $order_in line] >= 0} {
  lassign [split $line " "] chain flop
  if {[plain $flop] ni $gone_flops} {
    puts $order_out $line
    dict lappend chains $chain $flop
  }
  if {[dict exists $added_after [plain $flop]]} {
    foreach name [dict get $added_after [plain $flop]] {
      set escaped [string map {\[ \\\[ \] \\\]} $name]
      puts $order_out "$chain $escaped"
      dict lappend chains $chain $escaped
    }
  }
}
close $order_in
close $order_out
set table_in [open $::env(ECO_START_DIR)/reports/scan_chains.rpt]
set table_out [open $reports/scan_chains.rpt w]
while {[gets $table_in line] >= 0} {
  if {[regexp {^chain (\d+)  (\S+)\s+\d+ flops} $line -> chain clock]} {
    set flops [dict get $chains $chain]
    set line [format "chain %d  %-4s %5d flops  first %s  last %s" $chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
  }
  puts $table_out $line
}
close $table_in
close $table_out

# final database, layout and netlist, written before extraction, which drops the router's patches
write_db $out/$stage.odb
write_def $out/$stage.def
set physical_only [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical_only $out/$stage.v
write_sdc -mode func $out/${stage}_func.sdc
write_sdc -mode shift $out/${stage}_shift.sdc

# parasitics and reports on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach scene $scenes {
  read_spef -corner $scene $out/$stage.spef
}
source flow/report_timing.tcl
report_power -scene func_slow > $reports/$stage.power.rpt
