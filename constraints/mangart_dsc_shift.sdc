set clk_period 10000
set hclk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# scan_en selects the chains and opens every clock gate while they shift
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers while the chains shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mangart_dsc_common.sdc]

# scan chains
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 4000 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 4000 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# functional ports
set functional_in [concat $acoustic_in $persist_in $ahb_in]
set functional_out [concat $acoustic_out $persist_out $ahb_out]
# the tester holds the functional inputs still while the chains shift, so their paths are only bounded to one shift period
set_max_delay -ignore_clock_latency $clk_period -from $functional_in
# no hold relation for inputs that stay still during shift
set_false_path -hold -from $functional_in
# functional outputs are not observed during shift, so their paths are only bounded to one shift period
set_max_delay -ignore_clock_latency $clk_period -to $functional_out
# no hold relation for outputs that are not observed during shift
set_false_path -hold -to $functional_out
