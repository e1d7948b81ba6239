# both corners in one session, macros with their typical view at each
proc read_corners {} {
  define_corners $::slow_corner $::fast_corner
  foreach lib $::libs_slow {
    read_liberty -corner $::slow_corner $lib
  }
  foreach lib $::libs_fast {
    read_liberty -corner $::fast_corner $lib
  }
}

# Shift paths are timed at the functional period with scan_en left free, so
# that the chains get their hold repair in these sessions. The setup of
# scan_en itself belongs to the shift mode (10 ns), and at 1 ns its 500 ps
# input delay leaves nothing for a tree to 14,000 pins, so the repair looks
# only at its hold. The sign-off SDC is not changed by this.
proc read_flow_constraints {} {
  set ::scan_en_free 1
  read_sdc [dict get $::mode_sdc func]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -setup -from [get_ports $::scan_enable_port]

    # Sign-off times each corner alone, and its mean-arrival reference pin
    # at FF came 18 ps ahead of the mean when the port registers spread over
    # 66 ps, so fabric input hold read 23 ps short there. The flow's input
    # hold budget starts input_hold_margin_ps earlier (see config.tcl).
    foreach clock {clk_fab clk_host} prefix {fab host} {
      set inputs [get_ports -filter "direction == input" ${prefix}_*]
      set_input_delay {*}[at_mean_arrival $clock] -min -$::input_hold_margin_ps $inputs
    }
  }
}

# At 0.25 on every layer M4 and M6 overflowed at the east end of the replay
# macros and beside the context banks, while M5 and M7 stayed under a fifth
# used, so the layers above M3 keep more of their capacity.
proc global_route_settings {} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$::top_routing_layer 0.15
}

proc hold_cells {} {
  return [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
}

# A net named like an instance reads back from SPEF as that instance's pins
# (STA-1652), and its parasitics are lost, so such a net takes a suffix.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  utl::info FLW 111 "$renamed nets renamed apart from instances"
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}

proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# setup at the slow corner, hold at both, cell count and SLVT share
proc stage_report {stage file {extra {}}} {
  set slow [sta::find_scene $::slow_corner]
  set fast [sta::find_scene $::fast_corner]
  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]

  set lines {}
  lappend lines "stage $stage"
  lappend lines "setup_wns_ps $::slow_corner [picoseconds [sta::worst_slack_scene $slow max]]"
  lappend lines "setup_tns_ps $::slow_corner [picoseconds [sta::total_negative_slack_scene_cmd $slow max]]"
  lappend lines "hold_wns_ps $::fast_corner [picoseconds [sta::worst_slack_scene $fast min]]"
  lappend lines "hold_wns_ps $::slow_corner [picoseconds [sta::worst_slack_scene $slow min]]"
  lappend lines "hold_tns_ps $::fast_corner [picoseconds [sta::total_negative_slack_scene_cmd $fast min]]"
  lappend lines "setup_violating_endpoints [sta::endpoint_violation_count max]"
  lappend lines "hold_violating_endpoints [sta::endpoint_violation_count min]"
  lappend lines "max_slew_violations [sta::max_slew_violation_count]"
  lappend lines "max_capacitance_violations [sta::max_capacitance_violation_count]"
  lappend lines "cells $cells"
  lappend lines [format "cell_area_um2 %.1f" $area]
  lappend lines "slvt_cells $slvt"
  lappend lines [format "slvt_share_pct %.1f" $share]
  foreach line $extra {
    lappend lines $line
  }
  set out [open $file w]
  foreach line $lines {
    utl::report $line
    puts $out $line
  }
  close $out
  if {$share > 28.0} {
    utl::warn FLW 110 [format "SLVT share %.1f%% is over 28%%" $share]
  }
}
