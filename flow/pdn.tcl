add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# feed lattice
# The redistribution layer feeds M7 every 40 um on each net, VDD and VSS
# alternating on a 20 um lattice. The lattice sits 7 um west of the core's
# centre, which puts a VDD column 1.5 um inside the west edge and a VSS column
# through the west register files. VDD takes the odd rows and VSS the even
# ones, so a VDD row crosses the middle ingress files and a VSS row runs along
# the bottom of the south row.

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set grid_width [expr {[$core dx] / double($dbu)}]
set grid_height [expr {[$core dy] / double($dbu)}]
set feed_columns [expr {2 * round($grid_width / 40.0)}]
set feed_rows [expr {2 * round($grid_height / 40.0)}]
set feed_x [expr {($grid_width - 20.0 * ($feed_columns - 1)) / 2 - 7.0}]
set feed_y [expr {($grid_height - 20.0 * ($feed_rows - 1)) / 2}]

# core grid
# Each feed point sits where a bundle of three M7 straps crosses a bundle of
# three M6 straps of its net, so that its current leaves on six straps at
# once. Two single straps share each 20 um gap, which puts one strap of each
# net every 6.67 um. The M6 singles sit 0.6 um below the thirds of the gap to
# keep them off the 80 nm gaps between stacked register files, where a strap
# gets no M5 vias.

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 4.32 -offset 0.3

# The drop east of x = 120 um in the core stays under 10 mV on VSS, so the
# VSS single next to each VDD column there is left out. Two M6 singles of the
# middle band (core y 55.07 and 75.07 um) go the same way. Their tracks pay for
# the straps over the west register files below.

set strap 0.544
set bundle_pitch 0.704
set thinned_columns 120.0
set thinned_rows {{VSS 55.07} {VDD 75.07}}
foreach layer {M7 M6} first [list $feed_x $feed_y] nets {{VDD VSS} {VSS VDD}} \
    thirds {{6.667 13.333} {6.067 12.733}} span [list $grid_width $grid_height] {
  lassign $nets lead trail
  foreach net [list $lead $trail] shift {0 20} {
    foreach position {-1 0 1} {
      set offset [expr {fmod($first + $shift + $position * $bundle_pitch + 40, 40)}]
      add_pdn_stripe -grid core -layer $layer -nets $net -width $strap -pitch 40 -offset $offset
    }
  }
  lassign $thirds near far
  foreach net [list $trail $lead $lead $trail] shift [list $near $far [expr {20 + $near}] [expr {20 + $far}]] {
    for {set offset [expr {fmod($first + $shift + 40, 40)}]} {$offset < $span} {set offset [expr {$offset + 40}]} {
      if {$layer eq "M7" && $net eq "VSS" && $shift == $near && $offset > $thinned_columns} {
        continue
      }
      if {$layer eq "M6" && [lsearch -exact $thinned_rows [list $net [format %.2f $offset]]] >= 0} {
        continue
      }
      add_pdn_stripe -grid core -layer $layer -nets $net -width $strap -pitch 1000 -offset $offset
    }
  }
}

# host FIFO column
# The host FIFOs' register files stand three high at the west edge and draw
# about 45 mA there, more than the single straps carry. The M7 gap over them
# gets three more straps, and three more M6 straps cross the middle file.
# M6 is then within a few tracks of its 20% share.

set fifo_left Inf
set fifo_right -Inf
set fifo_low Inf
set fifo_high -Inf
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64" || [$box yMin] < [$core yMin] + [$core dy] / 2} {
    continue
  }
  set fifo_left [expr {min($fifo_left, [$box xMin])}]
  set fifo_right [expr {max($fifo_right, [$box xMax])}]
  set fifo_low [expr {min($fifo_low, [$box yMin])}]
  set fifo_high [expr {max($fifo_high, [$box yMax])}]
}
set fifo_x [expr {(($fifo_left + $fifo_right) / 2.0 - [$core xMin]) / $dbu}]
set fifo_y [expr {(($fifo_low + $fifo_high) / 2.0 - [$core yMin]) / $dbu}]

set gap [expr {int(floor(($fifo_x - $feed_x) / 20.0))}]
set gap_start [expr {$feed_x + 20.0 * $gap}]
set nets [expr {$gap % 2 ? {VSS VDD} : {VDD VSS}}]
foreach net [list {*}$nets [lindex $nets 0]] shift {3.333 10 16.667} {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap -pitch 1000 -offset [expr {$gap_start + $shift}]
}
foreach net {VSS VDD VSS} shift {-3.5 3.5 9} {
  add_pdn_stripe -grid core -layer M6 -nets $net -width $strap -pitch 1000 -offset [expr {$fifo_y + $shift}]
}

# west register files
# The host and response FIFOs stand in two columns of register files over the
# first VSS column, and response files 1 and 2 beside the second VDD column.
# The wider M7 gaps over them and over the port strip get one more strap each,
# of the net that read the higher drop there in the drop trial. Offsets count
# from the first VDD column.

foreach {net shift} {VSS 2.02 VSS 5.0 VSS 11.67 VDD 17.98 VDD 23.69 VSS 36.31 VSS 43.69} {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $strap -pitch 1000 -offset [expr {$feed_x + $shift}]
}

# one M6 strap across the south row and one across the top ingress files,
# halfway between the singles above the first and the last VSS row
foreach net {VSS VDD} row {0 8} {
  add_pdn_stripe -grid core -layer M6 -nets $net -width $strap -pitch 1000 -offset [expr {$feed_y + 20.0 * $row + 9.4}]
}

add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the 0.408 um M5 straps take two via columns
# only. Full-width stacks block M3 at every crossing with a rail, the likely
# cause of the 75 shorts and spacing errors left on M3 in a detailed route.
# Two columns cost about 0.1 points of drop in the trials.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 arrays stand 34 nm apart, under the 45 nm that the DRC deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros, from their M4 pins to M5 straps of their own
# The register files draw 5.5 mW each in 8.4 by 28 um, so their straps
# are wide and twice as dense as over the RAMs. This leaves little M5 for
# signals over them.

define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY}
add_pdn_stripe -grid register_files -layer M5 -width 0.408 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128} -orient {R0 MY}
add_pdn_stripe -grid rams -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# track share of the M6 and M7 straps

proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }

  # a track is lost when a minimum wire on it would break spacing to a strap
  set half [expr {[$layer getWidth] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        if {$horizontal && [$box getDX] > 100 * [$box getDY]} {
          lappend straps [list [$box yMin] [$box yMax]]
        } elseif {!$horizontal && [$box getDY] > 100 * [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]

  set total 0
  set lost 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach strap $straps {
      lassign $strap from to
      set reach [expr {$half + [$layer getSpacing [expr {$to - $from}]]}]
      if {$track > $from - $reach && $track < $to + $reach} {
        incr lost
        break
      }
    }
  }
  set share [expr {100.0 * $lost / $total}]
  utl::info FLW 40 [format "%s straps: %d, %d of %d tracks lost, share %.1f%%" \
    $layer_name [llength $straps] $lost $total $share]
  return $share
}

foreach layer_name {M6 M7} {
  if {[strap_share $layer_name] > 20.0} {
    utl::error FLW 41 "$layer_name straps take more than 20% of its tracks"
  }
}
