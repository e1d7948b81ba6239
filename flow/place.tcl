set flow [file dirname [file normalize [info script]]]
source $flow/config.tcl
source $flow/scan.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

read_db $env(FLOORPLAN_DIR)/chough_ctx.odb
foreach lib $libs_slow {
  read_liberty $lib
}

# functional constraints, stopping on a name that matches nothing
set sdc [dict get $mode_sdc func]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+\] [^\n]*(not found|no valid objects)} $messages]} {
  utl::error FLW 50 "a constraint in $sdc matches nothing"
}

read_wire_rc $placement_rc_scale
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use $dont_use_cells

# global placement at the slow corner

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
write_db $env(PLACE_DIR)/chough_ctx.global.odb

# port registers into the strips beside their pins
# The timing-driven placer pulls them toward their logic, which leaves the
# 650 ps fabric budgets with a long wire, so they are moved next to the pin,
# with the buffers and inverters between them and the pin, and the inner path
# takes the distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(host|fab)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register ""
  set between {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 6 && $register eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          set register $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend between $inst
          set next [[$inst findITerm Y] getNet]
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          set register $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend between $inst
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$register eq ""} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [concat $register $between] {
    if {[string match host_* [$bterm getName]]} {
      set x [expr {[$core xMin] + $inset}]
    } else {
      set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
  }
  incr moved
}
utl::info FLW 52 "$moved port registers moved beside their pins"

# reset synchronizer first stages beside the reset pins
# A reset input counts from the mean clock arrival, which leaves it little
# more than a flop's setup time inside its 1 ns bound.
foreach port_name {rst_fab_n rst_host_n} {
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMin] + $inset}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation $x $y
    }
  }
}

# scan chains by location
scan_stitch {clk_fab {0 1 2 3 4 5 6 7 8 9 10 11 12 13} clk_host {14 15}} $env(PLACE_DIR)/scan_chains.txt

# stop on an endpoint or register without a constraint
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  utl::error FLW 51 "endpoints or registers without a constraint"
}

# ties, port buffers and electrical repair

set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> kind]} {
    dict set ties $master [expr {$kind eq "LO" ? "L" : "H"}]
  }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$master/$pin] 0]
}
buffer_ports
scan_enable_tree
estimate_parasitics -placement
repair_design

# A buffer that repair_design puts on a long net over the 84 um macro rows can
# lie more than 100 rows from a free site, as in the routing stage.
detailed_placement -max_displacement {1000 400}

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_design
detailed_placement -max_displacement {1000 400}
check_placement -verbose

global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $env(PLACE_DIR)/worst_paths.rpt
report_design_area

write_db $env(PLACE_DIR)/chough_ctx.odb
