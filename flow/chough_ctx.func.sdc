# clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_host -period 1000 [get_ports clk_host]

# functional mode
# The flow sets ::scan_en_free to leave scan_en unset, so that shift paths
# are timed and repaired in the same session as the functional ones.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is held low, so every flop takes its functional data and every
  # clock gate follows its own enable.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] chough_ctx.common.sdc]

# east edge on clk_fab, fabric channels
set fabric [at_mean_arrival clk_fab]
set_input_delay {*}$fabric -max 650 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 650 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# west edge on clk_host, host channels
set host [at_mean_arrival clk_host]
set_input_delay {*}$host -max 500 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 500 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# south edge, resets and scan
set_input_delay {*}$fabric -max 500 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 500 $fabric_south_outputs
set_output_delay {*}$fabric -min 0 $fabric_south_outputs
set_input_delay {*}$host -max 500 $host_scan_inputs
set_input_delay {*}$host -min 0 $host_scan_inputs
set_output_delay {*}$host -max 500 $host_south_outputs
set_output_delay {*}$host -min 0 $host_south_outputs

# The reset inputs are bounded by set_max_delay with -ignore_clock_latency,
# so their budget counts from the ideal clock edge. From the mean arrival it
# would add the tree's latency to a bound that leaves latency out.
set_input_delay -clock clk_fab -max 500 [get_ports rst_fab_n]
set_input_delay -clock clk_fab -min 0 [get_ports rst_fab_n]
set_input_delay -clock clk_host -max 500 [get_ports rst_host_n]
set_input_delay -clock clk_host -min 0 [get_ports rst_host_n]
