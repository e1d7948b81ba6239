# Static drop of a database with OpenROAD's solver, for judging a grid before
# sign-off has run on it. Instance powers and layer resistances come from a
# sign-off drop script (POWER_SCRIPT) and the feed points from a
# power_sources.toml (FEEDS). GRID, when given, names a grid script that
# replaces the database's grid first. Liberty is not read, because the solver
# then adds its own power estimate to the instance powers.

foreach key {DB POWER_SCRIPT FEEDS OUT} {
  if {![info exists env($key)] || ($key ne "OUT" && ![file exists $env($key)])} {
    utl::error FLW 150 "ir_trial: $key is missing"
  }
}
file mkdir $env(OUT)

read_db $env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# new grid
if {[info exists env(GRID)] && $env(GRID) ne ""} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set env(FLOORPLAN_DIR) $env(OUT)
  source $env(GRID)
}

# feed points replace the supply pins
set channel [open $env(FEEDS)]
set feeds {}
foreach line [split [read $channel] \n] {
  if {[regexp {^power\.sources\.(\w+) = } $line -> net_name]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)", ([\d.]+), ([\d.]+)\]} $line -> layer_name x y]} {
    dict lappend feeds $net_name [list $layer_name $x $y]
  }
}
close $channel
source [file join [file dirname [info script]] feed_pin.tcl]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach point [dict get $feeds $net_name] {
    lassign $point layer_name x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    lappend boxes [list $layer_name [list [expr {$px - 272}] [expr {$py - 272}] [expr {$px + 272}] [expr {$py + 272}]]]
  }
  feed_pin [$block findNet $net_name] $boxes
}

# instance powers of the sign-off run
namespace eval ::so {}
set channel [open $env(POWER_SCRIPT)]
set found 0
foreach line [split [read $channel] \n] {
  if {[string match {set ::so::watts *} $line] || [string match {set ::so::ohms *} $line]} {
    eval $line
    set found 1
  }
}
close $channel
if {!$found} {
  utl::error FLW 151 "ir_trial: no instance powers in $env(POWER_SCRIPT)"
}
if {![info exists ::so::ohms]} {
  utl::error FLW 153 "ir_trial: no layer resistances in $env(POWER_SCRIPT)"
}
dict for {layer_name ohms} $::so::ohms {
  [$tech findLayer $layer_name] setResistance $ohms
}

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr matched
  }
}
utl::info FLW 152 "powers for $matched of [dict size $::so::watts] instances"

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $env(OUT)/$net_name.voltage.csv
}
