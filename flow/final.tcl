set flow [file dirname [file normalize [info script]]]
source $flow/config.tcl
source $flow/backend.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

set out $env(FINAL_DIR)
set design_sdc $out/$design.sdc
set views_sdc $out/$design.views.sdc

# Liberty and SPEF for one corner, in a session of its own, because a
# session with several corners gives the fast view the slow clock-to-output
if {[info exists env(CORNER)]} {
  set corner $env(CORNER)
  read_db $out/$design.odb
  foreach lib [dict get [dict create $slow_corner $libs_slow $typical_corner $libs_typical $fast_corner $libs_fast] $corner] {
    read_liberty $lib
  }
  read_sdc $views_sdc

  # the model carries no source latency of its own
  set_clock_latency -source 0 [all_clocks]

  # the kit has one set of extraction rules, so every corner gets the same RC
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/${design}_$corner.spef
  read_spef $out/${design}_$corner.spef

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  exit
}

# database, netlist and constraints

read_db $env(ECO_DIR)/$design.odb
foreach lib $libs_slow {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]

global_connect
write_db $out/$design.odb
write_def $out/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_sdc -no_timestamp $design_sdc
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The views drop the driving cell on the clock ports, so that the integrator's
# own clock driver is not counted twice in the model's clock arrival.
set source [open $design_sdc]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line] && [regexp {get_ports \{?(clk_fab|clk_host)\}?\]} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target

# layout stream

set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz \
  -rd tech_file=$klayout_tech \
  -rd in_def=$out/$design.def \
  -rd lef_files=[join $lefs ,] \
  -rd gds_files=[join $cell_gds ,] \
  -rd allow_empty=^fake \
  -rd design=$design \
  -rd out_file=$out/$design.gds \
  -r $flow/stream_gds.py >@ stdout 2>@ stderr
