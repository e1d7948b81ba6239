set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/config.tcl

# the kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212

set mode $env(MODE)
set corner $env(CORNER)
set parasitics $env(PARASITICS)

# The clock-path limit is taken as the SDC sets it, by catching the command on
# its way to the timer, since the timer has no query for it.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

read_db $env(DB)
if {![read_corner_wires $corner $parasitics]} {
  puts "FAIL clock_slew $mode $corner: parasitics $parasitics is neither a file, global nor placement"
  exit 1
}

set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
if {[info exists env(EXTRA_SDC)]} {
  read_sdc $env(EXTRA_SDC)
}

if {![llength $clock_path_limits]} {
  puts "FAIL clock_slew $mode $corner: the SDC sets no limit on clock paths"
  exit 1
}
set limit [tcl::mathfunc::min {*}$clock_path_limits]

# tree pins, from the clock port nets through buffers, inverters and gates
# A load that is none of these and no clock pin of a register or macro stops
# the check, since the tree would go on through a cell that it does not read.
set pins {}
set sinks 0
set stray {}
set nets {}
foreach port $clock_ports {
  lappend nets [get_nets $port]
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach pin [get_pins -of_objects $net] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^ICG} $master] && $port eq "CLK")} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pins $output
          lappend nets $next
        }
      }
    } elseif {([regexp {^(DFF|SDF)} $master] && $port eq "CLK") || ([lsearch -exact $macro_masters $master] >= 0 && [lsearch -exact {clk rclk wclk} $port] >= 0)} {
      incr sinks
    } else {
      lappend stray "$master/$port"
    }
  }
}

if {[llength $stray]} {
  puts "FAIL clock_slew $mode $corner: the tree reaches pins that the check does not read: [lrange [lsort -unique $stray] 0 9]"
  exit 1
}

# worst of rise and fall at each pin
set over 0
set unset 0
set worst 0.0
set worst_pin ""
set by_name {}
foreach pin $pins {
  dict set by_name [get_full_name $pin] $pin
}
foreach name [lsort [dict keys $by_name]] {
  set pin [dict get $by_name $name]
  set slew [get_property $pin slew_max]
  if {$slew <= 0.0} {
    incr unset
    if {$unset <= 10} {
      puts [format "no slew: %s" $name]
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "over: %s %.1f ps" $name $slew]
    }
  }
}

set verdict [expr {($over || $unset) ? "FAIL" : "PASS"}]
puts [format "%s clock_slew %s %s: %d tree pins (%d register and macro clock pins), worst %.1f ps at %s, limit %.1f ps, %d over, %d without a slew" \
  $verdict $mode $corner [dict size $by_name] $sinks $worst $worst_pin $limit $over $unset]
exit [expr {($over || $unset) ? 1 : 0}]
