set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/config.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_msg 1212

set corner $env(CORNER)
set final $env(FINAL_DIR)
foreach lib [dict get [dict create $slow_corner $libs_slow $typical_corner $libs_typical $fast_corner $libs_fast] $corner] {
  read_liberty $lib
}

# hand-off SDC alone, flat block with its parasitics, or the model in a wrapper
if {$env(SIDE) eq "alone"} {
  read_verilog $final/$design.v
  link_design $design
  read_sdc $env(SDC)
  puts "SDC READ"
  check_setup -verbose
  report_worst_slack -max
  report_worst_slack -min
  exit
} elseif {$env(SIDE) eq "flat"} {
  read_verilog $final/$design.v
  link_design $design
  read_spef $final/${design}_$corner.spef
  read_sdc $env(SDC)

  # Pin arrivals read before the first timing update crash OpenSTA.
  report_worst_slack -max
  report_worst_slack -min

  # clock arrival at the registers that the port budgets count from
  set out [open $env(LATENCY) w]
  foreach {clock pin} $env(REFERENCES) {
    set pin [get_pins $pin]
    puts $out [join [list $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  close $out
} else {
  read_liberty -max $final/${design}_$corner.lib
  read_liberty -min $final/${design}_${corner}_early.lib
  read_verilog $env(WRAPPER)
  link_design ${design}_wrapper
  read_sdc $env(SDC)

  # The model's arcs already carry the block's derates.
  set model [get_lib_cells [list ${design}_$corner/$design ${design}_${corner}_early/$design]]
  if {[llength $model] != 2} {
    error "the late and early models of $corner are not both read"
  }
  set_timing_derate -cell_delay -early 1.0 $model
  set_timing_derate -cell_delay -late 1.0 $model
}

# worst setup and hold slack at every port
# An input that drives nothing reads as its own endpoint, so it is marked
# unconstrained as the model gives it.
set out [open $env(OUT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$direction eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {[llength $loads] == 0} {
      set setup INF
      set hold INF
    }
  }
  puts $out [join [list [get_full_name $port] $direction $setup $hold] \t]
}
close $out
