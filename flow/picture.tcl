source [file dirname [file normalize [info script]]]/config.tcl
read_db $env(DB)

# one global route for the congestion map
# The clock nets are routed only after the tree is built, so nets above 1,000
# pins stay out of this route. Ten rip-up rounds keep it to a few minutes, and
# the overflow that remains is in the log and the report.
if {[info exists env(CONGESTION)]} {
  set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer 0.25
  global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
    -congestion_report_file $env(OUT)/congestion.rpt
}

# standard cells by top-level unit
# Synthesis flattens the design, so only registers keep their unit in the
# name, and registers without one belong to the top level. Every other logic
# cell takes the unit that most of its neighbours have, over three rounds.
# Nets with more than 32 pins (scan enable, resets, clocks) cross every unit
# and are not counted.
set units {u_ingress u_core u_response_return u_reset_ctrl}
set block [ord::get_db_block]
set unit_of [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAP* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit "top"
  foreach candidate $units {
    if {[string match $candidate.* $name]} {
      set unit $candidate
    }
  }
  if {$unit ne "top" || [regexp {^(SDFH|ICG)} [$master getName]]} {
    dict set unit_of $inst $unit
  } else {
    lappend cells $inst
  }
}

for {set round 0} {$round < 3} {incr round} {
  set found {}
  foreach inst $cells {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  set left {}
  foreach inst $cells {
    if {![dict exists $found $inst]} {
      lappend left $inst
    }
  }
  set unit_of [dict merge $unit_of $found]
  set cells $left
}
utl::info FLW 60 "[dict size $unit_of] cells placed in a unit, [llength $cells] left unshaded"

# feed points of the redistribution layer, from the floorplan stage
set feed_points {}
if {[info exists env(FEED_POINTS)]} {
  set handle [open $env(FEED_POINTS)]
  set net ""
  while {[gets $handle line] >= 0} {
    if {[regexp {sources\.(\w+)} $line -> name]} {
      set net $name
    } elseif {[regexp {\["\w+",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> x y]} {
      lappend feed_points $net $x $y
    }
  }
  close $handle
  if {[llength $feed_points] == 0} {
    utl::error FLW 61 "no feed point in $env(FEED_POINTS)"
  }
}

# display controls work only inside the GUI, which runs offscreen here
proc draw_pictures {} {
  global env unit_of feed_points
  set block [ord::get_db_block]
  set height [[$block getBBox] getDY]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # upper straps only, over cells shaded by unit
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Labels" visible true
  set colours {u_ingress green u_core yellow u_response_return cyan u_reset_ctrl magenta top red}
  set groups [dict create]
  set group 0
  foreach {unit colour} $colours {
    dict set groups $unit $group
    incr group
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 7
    }
  }
  set centres [dict create]
  dict for {inst unit} $unit_of {
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
    set box [$inst getBBox]
    dict lappend centres $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # unit names at the centre of their cells, except the top level's port
  # registers and buffers, which lie along the edges
  dict for {unit points} $centres {
    if {$unit eq "top"} {
      continue
    }
    set x 0
    set y 0
    foreach {px py} $points {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    gui::add_label [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]] \
      $unit center white 12
  }

  # feed points, and a legend right of the outline
  foreach {net x y} $feed_points {
    gui::add_label $x $y [expr {$net eq "VDD" ? "+" : "x"}] center white 16
  }
  set die [$block getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set line 0
  foreach {unit colour} $colours {
    gui::add_label [expr {$right + 4}] [expr {$top - 12 * [incr line]}] \
      [expr {$unit eq "top" ? "top level" : $unit}] "bottom left" $colour 12
  }
  gui::add_label [expr {$right + 4}] [expr {$top - 12 * [incr line]}] "macros" "bottom left" blue 12
  gui::add_label [expr {$right + 4}] [expr {$top - 12 * [incr line]}] "+ VDD feed" "bottom left" white 12
  gui::add_label [expr {$right + 4}] [expr {$top - 12 * [incr line]}] "x VSS feed" "bottom left" white 12
  set area [list -2 -2 [expr {$right + 105}] [expr {$top + 2}]]
  set resolution [expr {($right + 107) / 660.0}]
  save_image -area $area -resolution $resolution $env(OUT)/layout.png

  if {[info exists env(CONGESTION)]} {
    gui::clear_highlights -1
    gui::clear_labels
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution [expr {[ord::dbu_to_microns $height] / 900.0}] $env(OUT)/congestion.png
  }
  gui::hide
}

gui::show draw_pictures false
