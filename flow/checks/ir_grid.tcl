# Writes one supply net of a database as a resistor deck, set up as the sign-off
# drop run was. Its layer resistances, instance powers and M7 feed points are
# read back from the script that sign-off ran (IR_SCRIPT).
set script_path $env(IR_SCRIPT)
set deck_path $env(IR_DECK)

# sign-off settings
# Only the plain assignments are taken, and they are evaluated in a safe
# interpreter, so nothing else in that script runs here.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $script_path]
while {[gets $handle line] >= 0} {
  if {[regexp {^set ::so::(net|volts|ohms|watts|sources|odb) } $line]} {
    $reader eval $line
  }
}
close $handle
foreach key {net volts ohms watts sources odb} {
  if {![$reader eval [list info exists ::so::$key]]} {
    puts "Error: $script_path sets no ::so::$key"
    exit 1
  }
  set $key [$reader eval [list set ::so::$key]]
}
interp delete $reader
if {[info exists env(ODB)] && $env(ODB) ne ""} {
  set odb $env(ODB)
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply [$block findNet $net]
if {$supply eq "NULL" || $supply eq ""} {
  puts "Error: $odb has no net $net"
  exit 1
}

# outline, macros, upper straps and feed points for the drop map
set shapes [open $deck_path.shapes w]
puts $shapes "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $shapes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach wire [$supply getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer in {M6 M7}} {
      puts $shapes "strap_$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach source $sources {
  puts $shapes "feed [lindex $source 1]"
}
close $shapes

# layer resistances
dict for {layer ohms_per_square} $ohms {
  set layer_object [$tech findLayer $layer]
  if {$layer_object eq "NULL" || $layer_object eq ""} {
    puts "Error: $odb has no layer $layer"
    exit 1
  }
  $layer_object setResistance $ohms_per_square
}

# supply voltages
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# instance powers
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr matched
  }
}
puts "instances with power: $matched of [dict size $watts]"
if {$matched == 0} {
  puts "Error: no instance of $odb has a power in $script_path"
  exit 1
}

# feed points as the only pins
source [file join [file dirname [info script]] feed_pin.tcl]
feed_pin $supply $sources

# solve once as sign-off does, then write the resistors
# write_pg_spice stops with map::at when it reaches the current sinks, after
# the resistors are written. The sinks are taken from the powers and the
# solver's own instance voltage file instead, so only that error is let through.
analyze_power_grid -net $net -voltage_file $deck_path.voltage.csv
if {[catch {write_pg_spice -net $net $deck_path} message]} {
  if {$message ne "map::at"} {
    puts "Error: write_pg_spice: $message"
    exit 1
  }
  set handle [open $deck_path]
  set deck [read $handle]
  close $handle
  if {[string first "\n* Sinks" $deck] < 0} {
    puts "Error: $deck_path stops before the end of the resistors"
    exit 1
  }
}
puts "wrote $deck_path for $net at $volts V with [llength $sources] feed points"
