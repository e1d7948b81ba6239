set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/config.tcl
source $flow/clock_tree.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

# One corner a session, since a second corner mixes the latencies of the
# reference pin. PARASITICS is a SPEF file, "global" for the database's global
# routes or "placement" for the tree stage's estimate.
set corner $env(CORNER)
set parasitics $env(PARASITICS)
set out [open $env(REPORT) w]
read_db $env(DB)
if {![read_corner_wires $corner $parasitics]} {
  utl::error FLW 161 "parasitics $parasitics is neither a file, global nor placement"
}

# sign-off's reading of the functional mode
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]

proc emit {line} {
  puts $::out $line
  utl::report $line
}

proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    utl::error FLW 162 "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {[lindex [dict get $times $clock] 1] * 1e12}]
}

proc register_clock_pin {inst} {
  return [get_pins [$inst getName]/CLK]
}

# port register groups against the mean and the reference register
set groups {
  east clk_fab fab_*
  west clk_host host_*
  scan_fab clk_fab {scan_in* scan_out*}
  scan_host clk_host {scan_in* scan_out*}
}
foreach clock {clk_fab clk_host} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 163 "$clock has no propagated arrival"
  }
  set mean($clock) [expr {[lindex $means 1] * 1e12}]
  lassign [at_mean_arrival $clock] -> -> -> reference_pin
  set reference($clock) $reference_pin
  emit [format "%s %s mean %.1f reference %s %.1f" $corner $clock $mean($clock) \
    [get_full_name $reference_pin] [arrival $reference_pin $clock]]
}

foreach {group clock patterns} $groups {
  set times {}
  set earliest ""
  set latest ""
  foreach pattern $patterns {
    foreach inst [port_registers $pattern] {
      set pin [register_clock_pin $inst]
      set times_here [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times_here $clock]} {
        continue
      }
      set time [arrival $pin $clock]
      lappend times $time
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [$inst getName]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [$inst getName]]
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 164 "no port registers of $clock on $patterns"
  }
  if {$group eq "east"} {
    set latest_east [lindex $latest 1]
  }
  set reference_time [arrival $reference($clock) $clock]
  emit [format "%s %s %d registers: %.1f to %.1f ps from the mean, %.1f to %.1f ps from the reference, earliest %s, latest %s" \
    $corner $group [llength $times] \
    [expr {[lindex $earliest 0] - $mean($clock)}] [expr {[lindex $latest 0] - $mean($clock)}] \
    [expr {[lindex $earliest 0] - $reference_time}] [expr {[lindex $latest 0] - $reference_time}] \
    [lindex $earliest 1] [lindex $latest 1]]
}

# port slack
foreach {label ports} {fab_rsp_dat {fab_rsp_dat*} fabric_inputs {fab_*}} {
  set inputs [get_ports -filter "direction == input" $ports]
  foreach side {min max} {
    set ends [find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      utl::error FLW 165 "no $side path from $label"
    }
    set end [lindex $ends 0]
    emit [format "%s %s %s slack %.1f ps at %s" $corner $label [dict get {min hold max setup} $side] \
      [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
  }
}

# clock path of traced registers, stage by stage
# Each stage is a driver with its cell delay (input to output) and the wire
# delay of its output net to the next pin on the path.
proc wire_length {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wire [[$block findNet $net] getWire]
  set lengths {}
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set kind [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$kind == $odb::dbWireDecoder_PATH || $kind == $odb::dbWireDecoder_JUNCTION || $kind == $odb::dbWireDecoder_SHORT} {
        set last {}
      } elseif {$kind == $odb::dbWireDecoder_POINT || $kind == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        set layer [[$decoder getLayer] getName]
        if {[llength $last]} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
        }
        set last [lrange $point 0 1]
      } else {
        set last {}
      }
    }
  } else {
    foreach guide [[$block findNet $net] getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
  }
  return [join [lmap {layer length} $lengths {format "%s %.0f" $layer $length}] ", "]
}

# pin spread of a net and its wire capacitance
proc net_extent {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  sta::redirect_string_begin
  report_net -digits 1 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (\S+)} $text -> wire_cap]} {
    set wire_cap unknown
  }
  return [format "span %.0f um, wire %s fF" $span $wire_cap]
}

set traced {}
if {[info exists env(TRACE)]} {
  set traced $env(TRACE)
}
lappend traced [string map [list "\\" ""] $latest_east] [get_full_name [$reference(clk_fab) instance]]
foreach name $traced {
  set pin [get_pins $name/CLK]
  set clock clk_fab
  set stages {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set input_iterm [clock_input $inst]
    set input [get_pins [$inst getName]/[[$input_iterm getMTerm] getName]]
    set wire [expr {[arrival $sink $clock] - [arrival $output $clock]}]
    set cell [expr {[arrival $output $clock] - [arrival $input $clock]}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend stages [format "  %-32s %-20s cell %5.1f  net %-36s %3d loads  wire %5.1f  %s  %s" [$inst getName] \
      [[$inst getMaster] getName] $cell [$net getName] $loads $wire [net_extent [$net getName]] [wire_length [$net getName]]]
    set iterm $input_iterm
  }
  set top [$iterm getNet]
  set port_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  emit [format "%s clock path to %s, %.1f ps at the clock pin" $corner $name [arrival $pin $clock]]
  emit [format "  port net %s  wire %.1f  %s" [$top getName] [arrival $port_pin $clock] [wire_length [$top getName]]]
  foreach line [lreverse $stages] {
    emit $line
  }
}
close $out
