# clock quality
# The clock-path slew limit is half the 320 ps data limit of the kit's
# libraries, at every corner.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -clock_path 160 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry a 10%
# derate in place of the 5% on standard cells.
foreach master {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# port groups
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

# scan chains 0 to 13 shift on clk_fab, 14 and 15 on clk_host
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set fabric_scan_inputs [get_ports [concat scan_en $fabric_scan_in]]
set fabric_south_outputs [get_ports $fabric_scan_out]
set host_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set host_south_outputs [get_ports {scan_out[14] scan_out[15]}]

# clock domain crossings
# clk_fab and clk_host come from separate sources. Every path between them
# ends in a ctx_sync first stage or in a FIFO word that is read only after its
# pointer has been synchronized, so its delay is bounded to one period and
# hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_host]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_fab]

# asynchronous resets
# rst_fab_n and rst_host_n change at any time and reach only the first stage
# of a ctx_reset_sync, so their delay is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_fab_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_host_n}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
