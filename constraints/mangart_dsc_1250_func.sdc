# Functional mode of the 1.25 GHz grade. It differs from release 1.2's functional constraints
# (mangart_dsc_func.sdc, which stays as it was for release 1.2) only in the core clock's period and in the
# budgets of the acoustic and persistence ports, which keep the share of the cycle that they have at 889 ps:
# 45% on ac_ inputs and outputs, 40% on pi_ inputs and 50% on po_ outputs. The clock lines, the case analysis,
# the shared definitions and the scan-chain bounds are those of release 1.2. The shared definitions carry
# hresetn's bound as release 1.2's ECO states it: the same bound holds its arc through the gates that force
# hreadyout and hresp, which the top times against its own reset register.
set clk_period 800
set hclk_period 2000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# scan_en is low in functional mode, so every flop takes its functional input and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so both resets go through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mangart_dsc_common.sdc]

# acoustic in
set_input_delay {*}$core -max 360 $acoustic_in
set_input_delay {*}$core -min 0 $acoustic_in
set_output_delay {*}$core -max 360 $acoustic_out
set_output_delay {*}$core -min 0 $acoustic_out

# persistence in and out
set_input_delay {*}$core -max 320 $persist_in
set_input_delay {*}$core -min 0 $persist_in
set_output_delay {*}$core -max 400 $persist_out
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
