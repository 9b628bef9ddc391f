# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_inputs]
set_load 6 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they take twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# interfaces
# pi_ready and po_ready share the DMA logic of the opposite stream, so each is grouped with that stream
set acoustic_in [get_ports {ac_valid ac_sot ac_data*}]
set acoustic_out [get_ports ac_ready]
set persist_in [get_ports {pi_valid pi_data* po_ready}]
set persist_out [get_ports {po_valid po_data* pi_ready}]
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp irq}]

# scan chains, 0 to 6 on clk and 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

# core reset
# rst_n may change at any time and passes dsc_reset_sync on both edges, so its delay to the first stage is only bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no hold relation to clk, both its edges are resynchronized
set_false_path -hold -from [get_ports rst_n]

# fabric reset
# hresetn may change at any time and passes dsc_reset_sync on both edges, so its delay to the first stage is only bounded to one fabric period
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# hresetn has no hold relation to hclk, both its edges are resynchronized
set_false_path -hold -from [get_ports hresetn]

# clock crossings
set crossing_bound [expr {min($clk_period, $hclk_period)}]
# clk and hclk are asynchronous, and every crossing is a two-flop synchronizer or a word held by its handshake, so only its delay is bounded, to the shorter period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk crossings are bounded like those from clk to hclk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
