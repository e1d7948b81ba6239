set flow [file dirname [file normalize [info script]]]
source $flow/config.tcl
source $flow/scan.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs_slow {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design chough_ctx

# scan twins go in before sizing, so that the outline counts their area
scan_swap

# outline from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# core height in steps of two rows keeps a 3:2 core on the site grid
set core_height [expr {ceil(sqrt($core_area / 1.5) / 0.54) * 0.54}]
set core_width [expr {1.5 * $core_height}]
# margins of eight rows and their 3:2 share keep the die at 3:2 as well
set margin_y 2.16
set margin_x [expr {1.5 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
utl::info FLW 10 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
utl::info FLW 11 [format "starting utilization %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $tracks_script
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

source $flow/macros.tcl

# stop on an illegal macro

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 14 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 15 "[$inst getName] overlaps [$other getName]"
    }
  }
}

source $flow/pins.tcl

tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source $flow/pdn.tcl

# feed points of the redistribution layer
# flow/pdn.tcl sets the lattice and runs an M7 and an M6 strap of the right
# net through every lattice line, so each point must sit on both.

proc straps_of {net_name layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {$vertical && [$box getDY] > 100 * [$box getDX]} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      } elseif {!$vertical && [$box getDX] > 100 * [$box getDY]} {
        lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

# across is the coordinate across the strap, along the one along it
proc strap_through {straps across along} {
  foreach strap $straps {
    lassign $strap low high start end
    if {abs(($low + $high) / 2 - $across) < 0.001 && $along >= $start && $along <= $end} {
      return 1
    }
  }
  return 0
}

set sources [open $env(FLOORPLAN_DIR)/power_sources.toml w]
# VDD takes the even columns and odd rows of the lattice, VSS the others
foreach net_name {VDD VSS} column_parity {0 1} row_parity {1 0} {
  set columns_m7 [straps_of $net_name M7]
  set rows_m6 [straps_of $net_name M6]
  set points {}
  for {set column $column_parity} {$column < $feed_columns} {incr column 2} {
    for {set row $row_parity} {$row < $feed_rows} {incr row 2} {
      set x [expr {$margin_x + $feed_x + 20.0 * $column}]
      set y [expr {$margin_y + $feed_y + 20.0 * $row}]
      if {![strap_through $columns_m7 $x $y] || ![strap_through $rows_m6 $y $x]} {
        utl::error FLW 12 [format "no %s strap crossing at (%.3f, %.3f)" $net_name $x $y]
      }
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "power.sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 13 "[llength $points] feed points on $net_name"
}
close $sources

# stop on a broken grid

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_db $env(FLOORPLAN_DIR)/chough_ctx.odb
