source [file join [file dirname [info script]] setup.tcl]
set stage 1_floorplan

# netlist and views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[$db findMaster $tap_master] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: a 1.4:1 core box less the northeast notch, filled to 52%
set utilization 0.52
set aspect 1.4
set notch_width_share 0.35
set notch_height_share 0.40
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set derived [expr {sqrt(($cell_area + $macro_area) / ($utilization * $l_share * $aspect))}]
puts [format "outline: the netlist asks for a core height of %.3f um" $derived]

# frozen with the RTL, from the synthesis of the frozen RTL
set frozen_height_um 146.340
set height [expr {round($frozen_height_um * $dbu / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
set notch_width [expr {round($notch_width_share * $width / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_share * $height / $row_height) * $row_height}]
set core_area [expr {(double($width) * $height - double($notch_width) * $notch_height) / ($dbu * $dbu)}]

# pins sit in a margin of four rows around the core
set margin [expr {4 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set notch_x [expr {$core_x1 - $notch_width}]
set notch_y [expr {$core_y1 - $notch_height}]

set um [expr {1.0 / $dbu}]
puts [format "outline: W %.3f um, H %.3f um (core), notch %.3f x %.3f um" \
  [expr {$width * $um}] [expr {$height * $um}] [expr {$notch_width * $um}] [expr {$notch_height * $um}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, L-shaped core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$die_x1 * $um}] [expr {$die_y1 * $um}]] \
  -core_area [list [expr {$core_x0 * $um}] [expr {$core_y0 * $um}] [expr {$core_x1 * $um}] [expr {$core_y1 * $um}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# notch: rows end at its west edge
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $notch_y} {
    continue
  }
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# notch: nothing placed, nothing routed, on any layer, out to the die edge
# the routing blockages start one site above the last row, because that row's supply rail and its
# vias to the M5 straps lie on the notch's edge
odb::dbBlockage_create $block $notch_x $notch_y $die_x1 $die_y1
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y + $site_width}] $die_x1 $die_y1
  }
}

# macros by master, banks by name
set acoustic [dict create]
set persistence [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {(even|odd)(\d)} $name -> parity buffer]} {
    dict set acoustic $parity$buffer $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {bank(\d)} $name -> bank]} {
    dict set persistence $bank $inst
  }
}
if {[dict size $acoustic] != 4 || [dict size $persistence] != 2} {
  error "expected four acoustic and two persistence banks, found [dict keys $acoustic] and [dict keys $persistence]"
}

# channels of 20 um hold each bank pair's address and enable logic, the buffer select and the hold
# buffers on the macro inputs, beside the vertical tracks for the 534 pin nets of the pair
set channel [expr {round(20.0 * $dbu / $site_width) * $site_width}]
set halo [expr {8 * $row_height}]
set acoustic_width [[[dict get $acoustic even0] getMaster] getWidth]
set persistence_width [[[dict get $persistence 0] getMaster] getWidth]
set persistence_height [[[dict get $persistence 0] getMaster] getHeight]

# acoustic banks: even pair around channel E, odd pair around channel O, backs together
# the pins face the channel (R180 west of it, MX east of it), with the read data at the mouth and
# the address at the south end: in the first placements over three seeds this gave the refill
# address path 40 ps more slack than the upright banks, since 256 data wires then leave the channel
# at its mouth and only the 8 address wires run down it
set x $core_x0
foreach {key orient} {even0 R180 even1 MX odd0 R180 odd1 MX} {
  set inst [dict get $acoustic $key]
  place_macro -macro_name [$inst getName] -location [list [expr {$x * $um}] [expr {$core_y0 * $um}]] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $acoustic_width + ($orient eq "R180" ? $channel : 0)}]
}
set channel_e_x0 [[[dict get $acoustic even0] getBBox] xMax]
set channel_o_x0 [[[dict get $acoustic odd0] getBBox] xMax]
set acoustic_x1 [[[dict get $acoustic odd1] getBBox] xMax]
set bank_top [[[dict get $acoustic even0] getBBox] yMax]

# persistence banks: facing across channel P, bank 1 flush with the east edge
set channel_p_x0 [expr {$core_x1 - $persistence_width - $channel}]
set persistence_x0 [expr {$channel_p_x0 - $persistence_width}]
foreach {bank orient x} [list 0 MY $persistence_x0 1 R0 [expr {$channel_p_x0 + $channel}]] {
  set inst [dict get $persistence $bank]
  place_macro -macro_name [$inst getName] -location [list [expr {$x * $um}] [expr {$core_y0 * $um}]] -orientation $orient
  $inst setPlacementStatus FIRM
}
if {$persistence_x0 < $acoustic_x1 + 2 * $halo} {
  error "persistence banks overlap the acoustic banks: core too narrow"
}
if {$core_y0 + $persistence_height + $halo > $notch_y} {
  error "persistence banks reach the notch: core too low"
}

# pins
set pad [expr {2 * $halo}]
set clock_y0 [expr {($bank_top + $pad) * $um}]
set acoustic_y0 [expr {$clock_y0 + 4.0}]
set south_x0 [expr {($channel_p_x0 + $halo) * $um}]
set south_x1 [expr {($channel_p_x0 + $channel - $halo) * $um}]
set north_x1 [expr {($notch_x - $pad) * $um}]
set ahb_x1 [expr {0.7 * $north_x1}]

set_io_pin_constraint -pin_names {clk rst_n} -region left:$clock_y0-[expr {$clock_y0 + 3.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports ac_*] { get_full_name $port }] -region left:$acoustic_y0-[expr {($die_y1 - $pad) * $um}]
set_io_pin_constraint -pin_names [lmap port [get_ports {pi_* po_*}] { get_full_name $port }] -region bottom:$south_x0-$south_x1
set_io_pin_constraint -pin_names [lmap port [get_ports {h* irq}] { get_full_name $port }] -region top:[expr {$pad * $um}]-$ahb_x1
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_* test_mode}] { get_full_name $port }] -region top:[expr {$ahb_x1 + 2.0}]-$north_x1
# a part that must take a released part's place in the top gets that part's pins instead
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# taps and end caps, rows cut around the macros
set halo_um [expr {$halo * $um}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_um -halo_width_y $halo_um

source [file join [file dirname [info script]] scan_swap.tcl]

# register file: one fence over the mouths of channels E and O
# its cells fill only half of it, because every stored bit fans out to eight read multiplexers
set window_cells {}
set window_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_win_rf[./]*} [$inst getName]]} {
    lappend window_cells $inst
    set master [$inst getMaster]
    set window_area [expr {$window_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {[llength $window_cells] == 0} {
  error "no register-file instance matches u_win_rf"
}
set window_share_limit 0.15
set fence_area [expr {min($window_area / 0.50, $window_share_limit * $core_area)}]
set fence_y0 [expr {$core_y0 + int(ceil(double($bank_top + $pad - $core_y0) / $row_height)) * $row_height}]
set fence_room [expr {$core_y1 - $pad - $fence_y0}]
set fence_width [expr {2 * $acoustic_width + $channel}]
set fence_height [expr {int(ceil($fence_area * $dbu * $dbu / $fence_width / $row_height)) * $row_height}]
if {$fence_height > $fence_room} {
  set fence_height [expr {$fence_room / $row_height * $row_height}]
  set fence_width [expr {$fence_area * $dbu * $dbu / $fence_height}]
}
set fence_middle [expr {($channel_e_x0 + $channel_o_x0 + $channel) / 2}]
set fence_x0 [expr {round(($fence_middle - $fence_width / 2) / $site_width) * $site_width}]
set fence_x1 [expr {round(($fence_middle + $fence_width / 2) / $site_width) * $site_width}]
set fence_y1 [expr {$fence_y0 + $fence_height}]
if {$fence_x0 < $core_x0 || $fence_x1 > $notch_x} {
  error "register-file fence does not fit above the acoustic banks"
}
set region [odb::dbRegion_create $block window_rf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region window_rf]
foreach inst $window_cells {
  $group addInst $inst
}
puts [format "window fence: %d cells, %.1f um2 in %.1f um2" [llength $window_cells] $window_area \
  [expr {double($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0) / ($dbu * $dbu)}]]

# additions of a part built by the same flow
if {[info exists ::env(FLOORPLAN_EXTRA)] && $::env(FLOORPLAN_EXTRA) ne ""} {
  source $::env(FLOORPLAN_EXTRA)
}

source [file join [file dirname [info script]] report_floorplan.tcl]

write_db $out/$stage.odb
write_def $out/$stage.def
