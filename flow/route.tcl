set flow [file dirname [file normalize [info script]]]
source $flow/config.tcl
source $flow/backend.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

set out $env(ROUTE_DIR)
read_db $env(CTS_DIR)/chough_ctx.odb
read_corners
separate_net_names

set ::clock_tree_built 1
read_flow_constraints

read_wire_rc $global_route_rc_scale
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $dont_use_cells

# global routing

# The router assigns layers with their resistance in view. Without it, the
# 200 um wires from the egress multiplexers to the fab_req_dat registers on
# the east edge went largely on M2 and M3: on 8d5ea56's tree stage, setup
# read -261.4 ps after the first slew repair (TNS -18,418 ps), and the setup
# repair left -222.7 ps on 795 endpoints. With it, the same database read
# -59.6 ps (TNS -179.3 ps) and hold -21.9 ps against -91.0 ps. Each call of
# the router sets it anew, so the incremental routes below carry it too.
global_route_settings
pin_access
if {[catch {global_route -resistance_aware -congestion_report_file $out/congestion.rpt -verbose} message]} {
  write_db $out/chough_ctx.global_failed.odb
  error $message
}

# repair with global route parasitics
# Extracted slews and setup came out well worse than these estimates, so the
# repairs keep margins of 30% on slew, 20% on capacitance, 20 ps on setup and
# 10 ps on hold. Buffers that repair_design puts on long nets over the 84 um
# macro rows can lie more than 100 rows from a free site, so legalization may
# move cells farther here than by default.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental -resistance_aware
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -resistance_aware -congestion_report_file $out/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
unset_dont_use [hold_cells]
# The hold repair visits the endpoints within its margin, worst first, and
# goes round again while a round adds buffers; -max_passes is weighed only
# between rounds. In efc8d60's routing stage 2,268 endpoints were within the
# 10 ps margin: the first 140 visits repaired every negative one but an SRAM
# data input, whose slack the repair did not change, and at visit 790, 57
# minutes into the stage, the first round was still buffering endpoints with
# slack between 0 and 10 ps. With the bound the repair ends after its first
# full round; the ECO repairs hold again on the extracted wires.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_passes 1000 -verbose
set_dont_use $dont_use_cells

# hold buffers on long nets broke the slew limit at sign-off
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental -resistance_aware
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -resistance_aware -congestion_report_file $out/congestion_repair_timing.rpt

# Legalization moves some loads of long nets, and the incremental route then
# gives those nets paths that no repair has seen. Two such nets reached 325
# and 349 ps at SS after extraction, so the slew repair runs once more on the
# final global routes.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental -resistance_aware
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -resistance_aware -congestion_report_file $out/congestion_repair_slew.rpt
check_placement -verbose

# The technology LEF carries no antenna rules and the kit has no diode cell,
# so this only confirms that no net breaks a rule.
if {[check_antennas -report_file $out/antenna_global.rpt]} {
  utl::error FLW 120 "antenna violations after global routing, see $out/antenna_global.rpt"
}

estimate_parasitics -global_routing
set overflow [count_lines $out/congestion_repair_slew.rpt {^violation type:}]
stage_report global_route $out/summary_global.txt [list "overflow_markers $overflow"]
write_db $out/chough_ctx.global.odb

# fill goes in before detailed routing, so that the router sees it
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed routing
detailed_route \
  -output_drc $out/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

if {[check_antennas -report_file $out/antenna.rpt]} {
  utl::error FLW 121 "antenna violations after detailed routing, see $out/antenna.rpt"
}
set violations [count_lines $out/drc.rpt {^\s*violation type:}]

# the extraction below drops the router's patches, so the database goes first
write_db $out/chough_ctx.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/chough_ctx.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out/chough_ctx.spef
}
stage_report route $out/summary.txt [list "overflow_markers $overflow" "router_violations $violations"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt

if {$violations > 0} {
  utl::error FLW 122 "$violations routing violations remain, see $out/drc.rpt"
}
