set layout $::env(CLOCK_LAYOUT)
set skewed $::env(SKEWED_LAYOUT)

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/setup.tcl
set out [file dirname $layout]
set checkpoint [file rootname [file tail $layout]]
set ::clock_tree_built 1
source $flow/load.tcl

# first register after ac_valid, by name
set cells [lmap end [find_timing_paths -from [get_ports ac_valid] -path_delay max -scenes func_slow -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_cells -of_objects [get_property $end endpoint]]
}]
if {[llength $cells] == 0} {
  error "no register after ac_valid in $layout"
}
set register [lindex [lsort $cells] 0]

# six buffers in series on its clock pin, placed on the register
set inst [sta::sta_to_db_inst [get_cells $register]]
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location [$inst getLocation]
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $master skew_buffer_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net

file mkdir [file dirname $skewed]
write_db $skewed
puts "skewed register $register"
