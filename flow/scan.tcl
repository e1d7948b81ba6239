# clock domains

# the clock port above a clock pin, and whether a clock gate lies between
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }

    # clock buffers, inverters and gates pass the clock on from one input
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

proc clock_root {iterm} {
  return [lindex [clock_source $iterm] 0]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# flop twins

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $::scan_enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 1 "$::scan_enable_port is missing from the netlist"
  }
  set enable [$enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # dbInst swapMaster refuses masters with more pins, so the flop is rebuilt
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left]} {
    utl::error FLW 2 "no scan twin for [llength $left] registers, first [lindex $left 0]"
  }
  utl::info FLW 3 "swapped $swapped flops to SDFH"
}

# synchronizer first stages

proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc first_stages {domain_of} {
  set stages {}
  foreach inst [dict keys $domain_of] {
    set source [data_source [$inst findITerm D]]
    lassign $source kind object
    if {$kind eq "port" && [string match rst_* $object]} {
      dict set stages $inst 1
    } elseif {$kind eq "flop" && [dict exists $domain_of $object]
              && [dict get $domain_of $object] ne [dict get $domain_of $inst]} {
      dict set stages $inst 1
    }
  }
  return $stages
}

# chains by location

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {([llength $points] + 1) / 2}]

  # up the west half and down the east half, so that both ends lie near the south edge
  set up [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $up $down] {
    lappend order [lindex $point 0]
  }
  return $order
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# removes the register nearest a point from a list and returns it
proc take_nearest {list_name point} {
  upvar $list_name flops
  set best 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[distance [inst_center [lindex $flops $index]] $point] < [distance [inst_center [lindex $flops $best]] $point]} {
      set best $index
    }
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

# a first stage or a port register never drives scan_out
proc good_tail {inst stages} {
  if {[dict exists $stages $inst]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# a netlist with split ports names the bit scan_in\[0\], one with buses scan_in[0]
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 4 "port $name is missing"
  }
  return $bterm
}

proc port_net {block name} {
  set bterm [find_port $block $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# removes a net that drives nothing, with the tie cells and buffers that fed only it
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set domain_of {}
  set gated {}
  foreach inst [scan_flops] {
    lassign [clock_source [$inst findITerm CLK]] clock behind_gate
    dict set domain_of $inst $clock
    if {$behind_gate} {
      dict set gated $inst 1
    }
  }
  set stages [first_stages $domain_of]
  utl::info FLW 5 "[dict size $stages] synchronizer first stages"

  set out [open $report w]
  dict for {clock indices} $chains {
    set flops {}
    dict for {inst domain} $domain_of {
      if {$domain eq $clock} {
        lappend flops $inst
      }
    }
    if {[llength $flops] == 0} {
      utl::error FLW 6 "no scan flops on $clock"
    }

    # chain ends beside the clock pin
    # Sign-off counts the first and last register of every chain as port
    # registers. After routing, the ungated registers beside the clock pin
    # stayed within 9 ps of the clock's mean arrival, while those beside a
    # chain's own scan pins came up to 52 ps late, so every chain of the
    # clock starts and ends beside the clock pin.
    set stripes [llength $indices]
    set clock_pin [pin_center [find_port $block $clock]]
    set candidates {}
    foreach inst $flops {
      if {![dict exists $gated $inst] && [good_tail $inst $stages]} {
        lappend candidates [list $inst [distance [inst_center $inst] $clock_pin]]
      }
    }
    if {[llength $candidates] < 2 * $stripes} {
      utl::error FLW 7 "$clock has [llength $candidates] ungated registers that may end a chain, for $stripes chains"
    }
    set ends {}
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {2 * $stripes - 1}]] {
      lappend ends [lindex $candidate 0]
    }
    set flops [lmap inst $flops {expr {$inst in $ends ? [continue] : $inst}}]
    set count [llength $flops]

    # chains take vertical stripes west to east, in the order of their scan_in pins
    set by_pin {}
    foreach index $indices {
      set box [[lindex [[find_port $block "scan_in\[$index\]"] getBPins] 0] getBBox]
      lappend by_pin [list $index [$box xMin]]
    }
    set ordered [lsort -integer -index 1 $by_pin]

    set points {}
    foreach inst $flops {
      lappend points [list $inst [lindex [inst_center $inst] 0]]
    }
    set flops {}
    foreach point [lsort -integer -index 1 $points] {
      lappend flops [lindex $point 0]
    }

    set start 0
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set end [expr {($stripe + 1) * $count / $stripes}]
      set index [lindex $ordered $stripe 0]
      set head [take_nearest ends [pin_center [find_port $block "scan_in\[$index\]"]]]
      set tail [take_nearest ends [pin_center [find_port $block "scan_out\[$index\]"]]]
      set chain [concat [list $head] [chain_order [lrange $flops $start [expr {$end - 1}]]] [list $tail]]
      set start $end

      set net [port_net $block "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
      }

      # scan_out leaves its constant driver for the chain's last register
      set port [find_port $block "scan_out\[$index\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        drop_dangling $old
      }
      $port connect $net

      puts $out "chain $index $clock [llength $chain]"
      foreach inst $chain {
        puts $out "  [$inst getName]"
      }
      utl::info FLW 8 "chain $index on $clock: [llength $chain] flops"
    }
  }
  close $out
}

# scan enable fanout tree

proc split_group {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_group [lrange $sorted $half end] $size]]
}

# Under case analysis repair_design leaves scan_en alone, and without it the
# resizer strings the 14,000 loads into a chain of buffers, so the tree is
# built here by bisection, with about 24 pins on a leaf buffer and 12 above.
proc scan_enable_tree {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [[[lindex [scan_flops] 0] findITerm SE] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }

  set level 0
  set count 0
  while {[llength $sinks] > 1} {
    if {$level == 0} {
      set size 24
      set master [$db findMaster BUFx4_ASAP7_75t_R]
    } else {
      set size 12
      set master [$db findMaster BUFx12_ASAP7_75t_R]
    }
    set drivers {}
    foreach group [split_group $sinks $size] {
      set x 0
      set y 0
      foreach point $group {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # A buffer and its net never share a name, because the netlist written
      # from a placed database would then declare the name twice.
      incr count
      set branch [odb::dbNet_create $block "scan_en_branch_${level}_$count"]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$count"]
      [$buffer findITerm Y] connect $branch
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set sinks $drivers
    incr level
  }
  foreach point $sinks {
    [lindex $point 0] connect $net
  }
  utl::info FLW 9 "scan enable tree: $count buffers in $level levels"
}
