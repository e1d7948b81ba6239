# clocks
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_host -period 10000 [get_ports clk_host]

# scan shift mode
# scan_en is held high, so every flop takes its scan input and every clock
# gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held high while the chains shift. The reset inputs are
# bounded to one functional period as asynchronous inputs, which a 5 ns
# shift budget on the same ports could never meet.
set_case_analysis 1 [get_ports {rst_fab_n rst_host_n}]

source [file join [file dirname [info script]] chough_ctx.common.sdc]

# every port gets half the shift period outside the block
set fabric [at_mean_arrival clk_fab]
set host [at_mean_arrival clk_host]

# east edge on clk_fab
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# west edge on clk_host
set_input_delay {*}$host -max 5000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 5000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# south edge, resets and scan
set_input_delay {*}$fabric -max 5000 [concat $fabric_scan_inputs [get_ports rst_fab_n]]
set_input_delay {*}$fabric -min 0 [concat $fabric_scan_inputs [get_ports rst_fab_n]]
set_output_delay {*}$fabric -max 5000 $fabric_south_outputs
set_output_delay {*}$fabric -min 0 $fabric_south_outputs
set_input_delay {*}$host -max 5000 [concat $host_scan_inputs [get_ports rst_host_n]]
set_input_delay {*}$host -min 0 [concat $host_scan_inputs [get_ports rst_host_n]]
set_output_delay {*}$host -max 5000 $host_south_outputs
set_output_delay {*}$host -min 0 $host_south_outputs
