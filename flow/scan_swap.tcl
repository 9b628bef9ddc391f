# every DFFHQN becomes the scan flop, which has the same D, CLK and QN; SI and SE stay open
# until the chains are stitched after global placement
set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }

  # reset synchronizer stages stay out of the chains, so no chain ends on a first stage
  set name [$inst getName]
  if {[string match u_core_reset.* $name] || [string match u_fabric_reset.* $name]} {
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# anything left that is sequential and not a scan flop must be a reset synchronizer
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [$master getName] ne $scan_master} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops now $scan_master, [llength $unscanned] left unscanned"
foreach line $unscanned {
  puts "  unscanned $line"
}
