set design chough_ctx
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD)]} {
  set build_dir $::env(BUILD)
} else {
  set build_dir $root/build
}

# installed platform
if {![info exists ::env(FLOW_HOME)]} {
  error "config.tcl: FLOW_HOME is not set"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# seven-layer copies made by make kit
set kit_dir $build_dir/kit
set tech_lef $kit_dir/asap7_tech_1x_201209.lef
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set tracks_script $kit_dir/make_tracks.tcl
set klayout_tech $kit_dir/asap7.lyt
set bottom_routing_layer M2
set top_routing_layer M7

# corners
set corners {SS TT FF}
set slow_corner SS
set typical_corner TT
set fast_corner FF

# threshold flavours
set flavours {LVT RVT SLVT}
set flavour_tag {LVT L RVT R SLVT SL}
set flop_flavour LVT
set clock_flavour LVT

# standard cells
set site asap7sc7p5t
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  set tag [dict get $flavour_tag $flavour]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# liberty of one corner, for the flavours given
proc cell_libraries {corner {wanted {}}} {
  if {$wanted eq ""} {
    set wanted $::flavours
  }
  set files {}
  foreach flavour $wanted {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# macros have a typical view only
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# liberty by corner, cells first so that the session works in ps and fF
set libs_slow [concat [cell_libraries SS] $macro_libs]
set libs_typical [concat [cell_libraries TT] $macro_libs]
set libs_fast [concat [cell_libraries FF] $macro_libs]

# cell choices
# DFFHQx4, DFFLQx4 and the asynchronous-reset flop have no scan twin, so every
# flop is mapped to DFFHQN, which the scan pass swaps for SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set scan_enable_port scan_en
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell {TIELOx1_ASAP7_75t_R L}
set buffer_cell {BUFx2_ASAP7_75t_R A Y}
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach flavour $flavours {
  set tag [dict get $flavour_tag $flavour]
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}

# clocks in ps
set clock_ports {clk_fab clk_host}
set clock_period {clk_fab 1000 clk_host 1000}
set shift_period 10000

# constraints by mode
set modes {func shift}
set mode_sdc [dict create \
  func $root/flow/chough_ctx.func.sdc \
  shift $root/flow/chough_ctx.shift.sdc]
# The flow's data inputs keep this much more hold than sign-off asks. 30 ps
# served while the port registers sat up to 66 ps from the mean arrival; with
# the port leaves they sit within 24 ps, and in release 1.1 the 30 ps (with
# the ECO's 10 ps hold margin) put four HB2 cells on fab_rsp_dat[58], which
# then missed setup at SS by 21.6 ps while sign-off read its hold at FF with
# 17.7 ps to spare. 10 ps covers the sign-off reference register's offset
# from the mean.
set input_hold_margin_ps 10

# wire estimates scaled against extraction
# On the first routed database the kit's figures gave 56 ps of setup slack
# at placement and 65 ps from the global route where the extracted wires gave
# 123 ps, so placement and the tree use them 20% higher and the global route
# 10% higher.
set placement_rc_scale 1.2
set global_route_rc_scale 1.1

proc read_wire_rc {scale} {
  set channel [open $::rc_script]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^set_(layer|wire)_rc } $line]} {
      continue
    }
    foreach option {resistance capacitance} {
      if {[regexp -- "-$option (\\S+)" $line -> value]} {
        set line [string map [list "-$option $value" "-$option [expr {$value * $scale}]"] $line]
      }
    }
    eval $line
  }
}

# a check session's libraries and wires for one corner: "placement" for the
# tree stage's estimate, "global" for the database's global routes, or a SPEF
# file; anything else reads no wires and returns 0
proc read_corner_wires {corner parasitics} {
  foreach lib [dict get [list SS $::libs_slow TT $::libs_typical FF $::libs_fast] $corner] {
    read_liberty $lib
  }
  if {$parasitics eq "placement"} {
    read_wire_rc $::placement_rc_scale
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$parasitics eq "global"} {
    read_wire_rc $::global_route_rc_scale
    if {[catch {estimate_parasitics -global_routing} message]} {
      utl::error FLW 160 "no global routes to estimate from: $message"
    }
  } elseif {[file exists $parasitics]} {
    uplevel #0 [list source $::rc_script]
    read_spef $parasitics
  } else {
    return 0
  }
  return 1
}
