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

  # write_timing_model takes its clock-to-output delay with the SDC's load
  # still on the port and then adds the load from its table again, so the
  # outputs stay unloaded in this session.
  set_load 0 [all_outputs]

  # the kit has one set of extraction rules, so every corner gets the same RC
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/${design}_$corner.spef
  read_spef $out/${design}_$corner.spef

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  file mkdir $out/models
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/models/${design}_$corner.lib

  # port timing with and without OCV
  # write_timing_model sets the SDC's derates aside, and it counts the
  # driving cells of the clock and data inputs, which the top counts again
  # on its own side. Every port is timed once with the derates and once
  # without, and flow/model_ocv.py corrects the model's arcs by the
  # difference and takes the drivers out.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] $clock
    }
  }

  # An input's driver delay lies on the wire to its loads, so it is read as
  # the arrival at the nearest load, and from the clock edge on a clock port.
  # The clock ports feed two trees, and the longer wire to the second one
  # belongs to the block.
  proc port_timing {channel pass clock_ports} {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set values {}
      if {[get_property $port direction] eq "output"} {
        set kind output
        set pin [sta::get_port_pin $port]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
          lappend values [get_property $pin $property]
        }
        puts $channel [join [concat $pass [list $name] $kind $values] \t]
        continue
      }

      set edges {0 0}
      if {[dict exists $clock_ports $name]} {
        set kind clock
        set clock [dict get $clock_ports $name]
        set edges [list [sta::time_sta_ui [$clock time rise]] [sta::time_sta_ui [$clock time fall]]]
      } else {
        set kind input
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend values [get_property $port $property]
        }
      }
      set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
      foreach side {max min} {
        foreach edge {rise fall} offset $edges {
          set times {}
          foreach load $loads {
            set time [get_property $load arrival_${side}_$edge]
            if {[string is double -strict $time] && abs($time) < 1e6} {
              lappend times $time
            }
          }
          if {[llength $times]} {
            lappend values [expr {[tcl::mathfunc::min {*}$times] - $offset}]
          } else {
            lappend values INF
          }
        }
      }
      puts $channel [join [concat $pass [list $name] $kind $values] \t]
    }
  }

  set channel [open $out/models/${design}_$corner.ports.tsv w]
  port_timing $channel ocv $clock_ports
  unset_timing_derate
  report_worst_slack -max -digits 1
  port_timing $channel plain $clock_ports
  close $channel
  exit
}

# Constraints of one mode for the hand-off, resolved against the slow
# corner's parasitics and written out, so that they read without the
# sign-off helper that the flow's SDC sources.
if {[info exists env(MODE)]} {
  set mode $env(MODE)
  read_db $out/$design.odb
  foreach lib $libs_slow {
    read_liberty $lib
  }
  read_spef $out/${design}_$slow_corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  write_sdc -no_timestamp $out/$design.$mode.sdc
  exit
}

# database, netlist and constraints

read_db $env(HOLD_DIR)/$design.odb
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

# Constraints for the model sessions. Every port delay counts from the clock
# edge with no outside delay, so that a port's arrival is the delay of its
# driving cell, and no reference pin adds the derated latency of one register.
set source [open $design_sdc]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  regsub {^(set_(input|output)_delay) \S+} $line {\1 0.0000} line
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $target $line
}
close $source
close $target

# abstract

# The package feeds VDD and VSS only at the lattice points on M7, so the
# abstract's supply pins are those points and the straps become obstructions.
# This changes the session's copy of the database after it has been written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $env(FLOORPLAN_DIR)/power_sources.toml]
set feed_points {}
foreach line [split [read $channel] \n] {
  if {[regexp {^power\.sources\.(\w+) = } $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)", ([\d.]+), ([\d.]+)\]} $line -> layer_name x y]} {
    dict lappend feed_points $net_name [list $layer_name $x $y]
  }
}
close $channel
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![dict exists $feed_points $net_name]} {
    utl::error FLW 120 "no feed points for $net_name in power_sources.toml"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set count 0
  foreach point [dict get $feed_points $net_name] {
    lassign $point layer_name x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set strap ""
    foreach box $straps {
      if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
        set strap $box
        break
      }
    }
    if {$strap eq ""} {
      utl::error FLW 121 "$net_name feed point ($x, $y) is not on an M7 strap"
    }
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {$py - $half}] [$strap xMax] [expr {$py + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 122 "$count $net_name pins at the feed points"
}

# The block's own shapes leave a strip along the north edge, which the
# abstract would leave open, so every routing layer is blocked over the
# whole outline.
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/$design.lef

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
