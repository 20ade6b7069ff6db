set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD)
set design $::env(DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# slow corner alone, or slow and fast where a stage sets corners first
if {![info exists corners]} {
  set corners slow
}
set corner_options {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_options [list -corner $corner]
  }
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_options $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$corner_options $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_options $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }

  # the macros have one typical view, which both corners share
  read_liberty {*}$corner_options $lib_dir/fakeregfile_128x64.lib
  read_liberty {*}$corner_options $lib_dir/fakeregfile_64x64.lib
}
source flow/checks.tcl

# layers of the technology that carry an antenna rule
proc antenna_layers {} {
  set ruled {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
      lappend ruled [$layer getName]
    }
  }
  return $ruled
}

# antenna check on the current routes, written to a report; a violation fails the stage
proc check_stage_antennas {report} {
  set ruled [antenna_layers]
  set violations [check_antennas -report_file $report]
  set text "antenna violations: $violations"
  if {[llength $ruled] == 0} {
    append text " (no layer of the technology has an antenna rule, so no net is judged)"
  }
  puts $text
  set handle [open $report a]
  puts $handle $text
  close $handle
  if {$violations > 0} {
    error "$violations antenna violations, see $report"
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_constraints $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFLQ* DHL* DLL*}
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a net, through buffers, inverters and clock gates
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell [$inst getName]]
    }
  }
  return [list none {}]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# scan flops by the clock port that reaches them
proc flops_by_clock {pattern} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} {
      error "flop [$inst getName] is clocked by $kind $clock, not by a port"
    }
    dict lappend domains $clock $inst
  }
  return $domains
}

# worst and total slack, setup and hold, by clock and corner
proc report_stage_timing {stage} {
  global build corners
  file mkdir $build/reports
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.rpt
  report_clock_skew > $build/reports/${stage}_skew.rpt
  report_clock_skew -hold >> $build/reports/${stage}_skew.rpt
  set timing [open $build/reports/${stage}_timing.rpt w]
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach {check delay} {setup max hold min} {
      foreach group [lmap clock [all_clocks] {get_name $clock}] {
        set ends [find_timing_paths -path_delay $delay {*}$scene -path_group $group \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
          set tns [expr {$tns + [get_property $end slack]}]
        }
        set worst [find_timing_paths -path_delay $delay {*}$scene -path_group $group -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts $timing [format "%-5s %-5s %-10s wns %8s tns %10.1f violators %d" \
          $corner $check $group $wns $tns [llength $ends]]
      }
    }
  }
  close $timing
  puts [exec cat $build/reports/${stage}_timing.rpt]
}
