#!/usr/bin/env tclsh
# usage: swap_si.tcl NETLIST CHAINS_TXT CHAIN POSITION POSITION OUT
# writes a copy of NETLIST in which the flops at the two positions of CHAIN take each
# other's scan input, so the chain skips the flops between them

lassign $argv netlist_path order_path chain first second out_path
if {$out_path eq ""} {
  puts stderr "usage: swap_si.tcl NETLIST CHAINS_TXT CHAIN POSITION POSITION OUT"
  exit 2
}

set names {}
set file [open $order_path]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+)\s+(\S+)$} $line -> index name] && $index == $chain} {
    lappend names [string map {\\ {}} $name]
  }
}
close $file

set file [open $netlist_path]
set text [read $file]
close $file

# start and end of the SI net in an instance's connection list
proc si_range {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    error "instance $name not found"
  }
  set end [string first ");" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "instance $name has no SI connection"
  }
  set open [expr {$pin + 4}]
  set close [string first ")" $text $open]
  return [list $open [expr {$close - 1}]]
}

set ranges {}
foreach position [list $first $second] {
  set name [lindex $names $position]
  if {$name eq ""} {
    puts stderr "chain $chain has no flop at position $position"
    exit 1
  }
  lappend ranges [si_range $text $name]
}
lassign [lindex $ranges 0] first_start first_end
lassign [lindex $ranges 1] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]

# the later range first, so the earlier offsets stay valid
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
} else {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
}

set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "chain $chain: SI of positions $first and $second swapped ($first_net, $second_net)"
