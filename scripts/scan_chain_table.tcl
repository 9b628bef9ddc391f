#!/usr/bin/env tclsh
# usage: scan_chain_table.tcl CHAINS_RPT CHAINS_TXT OUT_SVH

lassign $argv report_path order_path out_path
if {$out_path eq ""} {
  puts stderr "usage: scan_chain_table.tcl CHAINS_RPT CHAINS_TXT OUT_SVH"
  exit 2
}

# clock and length of each chain from the stitching report
set clocks [dict create]
set lengths [dict create]
set file [open $report_path]
foreach line [split [read $file] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock length]} {
    if {$clock ni {clk hclk}} {
      puts stderr "chain $chain is clocked from $clock, not clk or hclk"
      exit 1
    }
    dict set clocks $chain $clock
    dict set lengths $chain $length
  }
}
close $file
set count [dict size $lengths]
if {$count == 0} {
  puts stderr "no chains in $report_path"
  exit 1
}

# flops in shift order, first after scan_in
set members [dict create]
set seen [dict create]
set file [open $order_path]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
    puts stderr "unreadable line in $order_path: $line"
    exit 1
  }
  # the database escapes brackets, the netlist escapes the whole name
  set name [string map {\\ {}} $name]
  if {[dict exists $seen $name]} {
    puts stderr "flop $name stands twice in $order_path"
    exit 1
  }
  dict set seen $name 1
  dict lappend members $chain $name
}
close $file

for {set chain 0} {$chain < $count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts stderr "chain $chain missing from $report_path"
    exit 1
  }
  set listed [expr {[dict exists $members $chain] ? [llength [dict get $members $chain]] : 0}]
  if {$listed != [dict get $lengths $chain]} {
    puts stderr "chain $chain: $listed flops listed, [dict get $lengths $chain] reported"
    exit 1
  }
}
if {[dict size $members] != $count} {
  puts stderr "$order_path holds [dict size $members] chains, $report_path $count"
  exit 1
}

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set out [open $out_path w]
puts $out "localparam int CHAIN_COUNT = $count;"
puts $out "localparam int MAX_LENGTH = $longest;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }]};"
puts $out "localparam bit CHAIN_ON_HCLK \[CHAIN_COUNT\] = '{[join [lmap chain [lsort -integer [dict keys $clocks]] { expr {[dict get $clocks $chain] eq "hclk"} }] {, }]};"
puts $out ""
puts $out "// state of each flop, by chain and position"
puts $out "logic \[MAX_LENGTH-1:0\] chain_state \[CHAIN_COUNT\];"
for {set chain 0} {$chain < $count} {incr chain} {
  set position 0
  foreach name [dict get $members $chain] {
    puts $out "assign chain_state\[$chain\]\[$position\] = dut.\\$name .QN;"
    incr position
  }
  if {$position < $longest} {
    puts $out "assign chain_state\[$chain\]\[MAX_LENGTH-1:$position\] = '0;"
  }
}
close $out
puts "scan chain table: $count chains, [dict size $seen] flops, longest $longest"
