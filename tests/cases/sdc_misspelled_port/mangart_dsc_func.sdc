set clk_period 889
set hclk_period 2000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# scan_en is low in functional mode, so every flop takes its functional input and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so both resets go through their synchronizers
set_case_analysis 0 [get_ports test_mod]

source [file join [file dirname [info script]] .. .. .. constraints mangart_dsc_common.sdc]

# acoustic in
set_input_delay {*}$core -max 400 $acoustic_in
set_input_delay {*}$core -min 0 $acoustic_in
set_output_delay {*}$core -max 400 $acoustic_out
set_output_delay {*}$core -min 0 $acoustic_out

# persistence in and out
set_input_delay {*}$core -max 355 $persist_in
set_input_delay {*}$core -min 0 $persist_in
set_output_delay {*}$core -max 445 $persist_out
set_output_delay {*}$core -min 0 $persist_out

# AHB-Lite slave
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan chains
# the chain ports carry nothing in this mode, so their paths are only bounded, to one period of their chain's clock
set_max_delay -ignore_clock_latency $clk_period -from $core_scan_in
# no hold relation while the chains are idle
set_false_path -hold -from $core_scan_in
# core chain outputs are bounded like their inputs
set_max_delay -ignore_clock_latency $clk_period -to $core_scan_out
# no hold relation while the chains are idle
set_false_path -hold -to $core_scan_out
# the fabric chain is bounded to one fabric period
set_max_delay -ignore_clock_latency $hclk_period -from $fabric_scan_in
# no hold relation while the chains are idle
set_false_path -hold -from $fabric_scan_in
# the fabric chain output is bounded like its input
set_max_delay -ignore_clock_latency $hclk_period -to $fabric_scan_out
# no hold relation while the chains are idle
set_false_path -hold -to $fabric_scan_out
