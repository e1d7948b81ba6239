set flow [file dirname [file normalize [info script]]]
source $flow/config.tcl
source $flow/backend.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

# Hold trim on the routed database, one mode a session (MODE), fast corner
# alone.
#
# Sign-off times each corner in a session of its own and reads the wires
# before the constraints, so the register that the input budgets start from
# (the one nearest the mean clock arrival, see the Specification, Clock
# tree) is chosen on the routed wires of that corner. The flow's sessions
# hold both corners and choose one register for both. In release 1.5's run
# the sign-off register at FF sat 20 ps earlier than the flow's, and the two
# scan inputs whose paths start there and end 25 ps late on the regs tree
# missed hold by 4.0 and 2.8 ps, which the flow's own margin on the fabric
# and host inputs does not cover.
#
# This stage reads the database the same way as sign-off: the fast corner's
# libraries, the extracted wires, then the mode's SDC as written. The wires
# are the ECO's own extraction (SPEF), since no wire moves after it: an
# extraction in this session rewrites the wire encoding stored in the
# database, and the GDS streamed from such a database lost 16 short M2
# pieces that sign-off's LVS found missing. Each cell
# on a path that misses hold goes to a slower flavour of the same footprint
# and pins (SLVT to LVT, LVT to RVT), so no wire moves, as long as its
# output keeps setup_guard_ps of setup slack. Setup of the mode is read in
# the same session; the slow corner's setup is left to the sign-off's run.

set out $env(HOLD_DIR)
set mode $env(MODE)
set input $env(INPUT_DB)
set setup_guard_ps 50.0
set rounds 5

read_db $input
foreach lib $libs_fast {
  read_liberty $lib
}
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set db [ord::get_db]
set before [worst_hold]
set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  # the paths are read out first, since a slack query frees them
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set candidates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }

  set swapped 0
  dict for {inst_name inst} $candidates {
    set name [[$inst getMaster] getName]
    # registers, clock gates and physical cells keep their flavour
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $name]} {
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
      set slower ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
      set slower ${base}_ASAP7_75t_R
    } else {
      continue
    }
    set master [$db findMaster $slower]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set output [lindex [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] 0]
    if {$output eq "" || [get_property $output slack_max] < $setup_guard_ps} {
      continue
    }
    utl::info FLW 150 "$inst_name: $name to $slower"
    $inst swapMaster $master
    incr swapped
  }
  incr swaps $swapped
  utl::info FLW 151 "round $round: $swapped cells swapped to a slower flavour, worst hold [format %.2f [worst_hold]] ps"
  if {$swapped == 0} {
    break
  }
}

set after [worst_hold]
set channel [open $out/$mode.txt w]
puts $channel "stage hold_trim"
puts $channel "mode $mode"
puts $channel "corner $fast_corner"
puts $channel [format "hold_wns_ps_before %.2f" $before]
puts $channel [format "hold_wns_ps_after %.2f" $after]
puts $channel "hold_swaps $swaps"
puts $channel [format "setup_wns_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $channel
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${mode}_hold_paths.rpt
write_db $out/$mode.odb
if {$after < 0} {
  utl::warn FLW 152 "hold still misses by [format %.2f [expr {-$after}]] ps at $fast_corner in mode $mode"
}
