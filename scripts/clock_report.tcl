set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_cts.tcl
source $flow/settings_route.tcl
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

set insertion_limit $clock_insertion_limit
set skew_limit $clock_skew_limit
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set failures 0
proc verdict {name ok detail} {
  if {$ok eq "skip"} {
    puts "NOT CHECKED $name: $detail"
    incr ::failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)

# One corner in the session, so that no delay of another corner mixes in.
set libs [concat [list $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib] \
  [lsearch -all -inline $slow_libs *sky130_sram_*]]
foreach lib $libs {
  if {![file exists $lib]} {
    utl::error FLW 41 "no library $lib for corner $corner"
  }
  read_liberty $lib
}

# CONSTRAINTS
# The derates are set back to 1, so that each arrival is the tree's own
# delay at this corner.
set ::clock_tree_built 1
set report_modes {full half}
foreach mode $report_modes {
  read_sdc -mode $mode [dict get $mode_sdc $mode]
  define_scene $mode -mode $mode -liberty $libs
}
foreach mode $report_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set srams [get_lib_cells -quiet */sky130_sram_*]
  if {[llength $srams]} {
    set_timing_derate -early 1.0 -cell_delay $srams
    set_timing_derate -late 1.0 -cell_delay $srams
  }
}

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules [dict get $extraction_rules $corner]
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$corner.spef
  read_spef $out_dir/$corner.spef
  set parasitics "extracted with [file tail $rules]"
} else {
  foreach mode $report_modes {
    set_estimate_rc $mode $corner
  }
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "INFO corner $corner, parasitics $parasitics"

# A sink is a register or macro clock pin. Clock gates carry the tree on
# and are no sinks.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}[lmap pair $values {lindex $pair 0}]]
  set high [tcl::mathfunc::max {*}[lmap pair $values {lindex $pair 1}]]
  list $low $high
}

# CHECKS
foreach mode $report_modes {
  set_mode $mode
  set pin_arrival [rise_arrivals $mode [get_ports smpclk]]
  if {![dict exists $pin_arrival SMPCLK]} {
    verdict "$mode pin" skip "no SMPCLK arrival at the smpclk pin"
    continue
  }
  set origin [lindex [dict get $pin_arrival SMPCLK] 1]

  # Latency of every sink, counted from the pin
  set latency {}
  set names {}
  set unclocked 0
  foreach pin [clock_sinks] {
    set arrivals [rise_arrivals $mode $pin]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    dict for {clock times} $arrivals {
      lassign $times early late
      dict lappend latency $clock [list [expr {$early - $origin}] [expr {$late - $origin}]]
      dict lappend names $clock [get_full_name $pin]
    }
  }
  verdict "$mode sinks" [expr {$unclocked == 0}] "$unclocked register clock pins without a rising clock edge"

  foreach clock {SMPCLK DSPCLK} {
    if {![dict exists $latency $clock]} {
      verdict "$mode $clock" skip "no sinks found"
      continue
    }
    set values [dict get $latency $clock]
    lassign [spread $values] low high
    set latest [lindex [dict get $names $clock] [lsearch -exact [lmap pair $values {lindex $pair 1}] $high]]
    verdict "$mode $clock insertion" [expr {$high <= $insertion_limit}] \
      [format "%.3f ns at %s (limit %.2f)" $high $latest $insertion_limit]
    verdict "$mode $clock skew" [expr {$high - $low <= $skew_limit}] \
      [format "%.3f ns over %d sinks, %.3f to %.3f ns (limit %.2f)" \
        [expr {$high - $low}] [llength $values] $low $high $skew_limit]
  }
  if {[dict exists $latency PCLK]} {
    lassign [spread [dict get $latency PCLK]] low high
    puts [format "INFO %s PCLK: %d sinks, %.3f to %.3f ns" $mode [llength [dict get $latency PCLK]] $low $high]
  }

  # Crossing registers are the ends of every timed path between SMPCLK and
  # DSPCLK, found in both directions. Each end is taken at its own clock pin.
  set crossing {}
  foreach {from to} {SMPCLK DSPCLK DSPCLK SMPCLK} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $mode \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach path $paths {
      foreach {end clock} [list [get_property $path startpoint] $from [get_property $path endpoint] $to] {
        set cell [get_cells -of_objects $end]
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_register_clock]} {
            dict set crossing $clock [get_full_name $pin] $pin
          }
        }
      }
    }
  }
  if {[dict size $crossing] != 2} {
    verdict "$mode crossing skew" skip "crossing registers found only on [dict keys $crossing]"
    continue
  }
  set window {}
  set listing [open $out_dir/crossing.$corner.$mode.txt w]
  foreach clock {SMPCLK DSPCLK} {
    set values {}
    dict for {name pin} [dict get $crossing $clock] {
      set times [dict get [rise_arrivals $mode $pin] $clock]
      lassign $times early late
      lappend values [list [expr {$early - $origin}] [expr {$late - $origin}]]
      puts $listing [format "%s %s %.4f" $clock $name [expr {$late - $origin}]]
    }
    dict set window $clock [spread $values]
    dict set count $clock [llength $values]
  }
  close $listing
  lassign [dict get $window SMPCLK] smp_low smp_high
  lassign [dict get $window DSPCLK] dsp_low dsp_high
  set skew [expr {max($smp_high - $dsp_low, $dsp_high - $smp_low)}]
  verdict "$mode crossing skew" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns, SMPCLK %d registers %.3f to %.3f ns, DSPCLK %d registers %.3f to %.3f ns (limit %.2f)" \
      $skew [dict get $count SMPCLK] $smp_low $smp_high [dict get $count DSPCLK] $dsp_low $dsp_high $skew_limit]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
