# CORNERS
# Repair times every mode at the slow and the fast corner. The SRAMs have a
# typical view only, which stands in at both, and the constraints double
# their derates.
set corner_cells [dict create slow ss_100C_1v60 fast ff_n40C_1v95]
set corners [dict keys $corner_cells]

# The trees are built in the functional modes. Shift and scan capture are
# timed from the tree on, so that their paths get their hold repair.
set tree_modes [dict keys $mode_sdc]
set mode_sdc [dict replace $mode_sdc shift $::env(SDC_SHIFT) capture $::env(SDC_CAPTURE)]
set modes [dict keys $mode_sdc]

# TREE
set root_fanout_limit 16
set root_cell_pitch 8.0                ;# um between the select, the rate gates and the OR

# The builder's own aim, 0.16 ns at ss, gives nine to ten stages from the
# root to the farthest registers. At 0.20 ns each stage drives longer wires,
# and the registers' clock pins still see under 0.15 ns at the typical
# corner, the sign-off's limit.
set tree_max_slew 0.20                 ;# ns at ss

# SCANCLK reaches the PCLK select through delay cells, slowest first, which
# bring the PCLK tree to the SMPCLK tree in shift mode.
set scan_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_1}
set scan_delay_cells_max 8

# REPAIR
set setup_margin 0.10                  ;# ns
set hold_margin 0.10                   ;# ns, for the difference between estimate and extraction

# SCAN ENABLE
set scan_enable_fanout_limit 32

# TARGETS
set setup_wns_limit 0.0                ;# ns at the slow corner, every mode
set hold_wns_limit 0.0                 ;# ns at both corners, every mode
set clock_insertion_limit 3.5          ;# ns from the smpclk pin, the specification's
set clock_skew_limit 0.6               ;# ns in each domain and at the crossings, the specification's

proc corner_libs {corner} {
  set cells $::pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $::corner_cells $corner].lib
  set srams [lsearch -all -inline $::slow_libs *sky130_sram_*]
  return [concat [list $cells] $srams]
}

# The slow library is read first, so that pins and functions come from it.
proc read_corner_modes {modes} {
  if {![info exists ::corner_libs_read]} {
    set ::corner_libs_read {}
    foreach corner $::corners {
      foreach lib [corner_libs $corner] {
        if {$lib ni $::corner_libs_read} {
          read_liberty $lib
          lappend ::corner_libs_read $lib
        }
      }
    }
  }
  set unmatched 0
  # The scenes come first, so that the port delays of a mode read after the
  # tree find their clock arrivals.
  foreach mode $modes {
    set_mode $mode
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
      set_estimate_rc ${mode}_$corner [dict get $::corner_cells $corner]
    }
    incr unmatched [read_mode_sdc $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  return $unmatched
}


proc read_mode_sdc {mode} {
  utl::redirectStringBegin
  set failed [catch {read_sdc -mode $mode [dict get $::mode_sdc $mode]} error]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $error
  }
  return [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $messages]
}

# Once the tree stands, the SDC is read again with clock_tree_built set, and
# the port delays then count from the mean clock arrival.
proc reread_after_tree {modes} {
  set ::clock_tree_built 1
  set unmatched 0
  foreach mode $modes {
    set_mode $mode
    incr unmatched [read_mode_sdc $mode]
    set_propagated_clock [all_clocks]
  }
  return $unmatched
}

# {clock {early late}} of the rising clock edge at a pin, from the timer's
# report. Messages of the timer are passed over, and any other line that
# does not read is an error, not a missing arrival.
proc rise_arrivals {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
      utl::error FLW 42 "unread arrival line at [get_full_name $pin]: $line"
    }
    if {$edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

proc mean_late_arrival {scene pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    dict for {clock times} [rise_arrivals $scene $pin] {
      set sum [expr {$sum + [lindex $times 1]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 25 "no clock arrival at the [llength $pins] pins given in $scene"
  }
  return [expr {$sum / $count}]
}

# Setup is judged at the slow corner and hold at both. Every line is
# written, also those that meet.
proc report_corner_timing {stage} {
  set report [open $::build_dir/$stage/timing.rpt w]
  set missed 0
  foreach mode $::modes {
    foreach corner $::corners {
      set scene [sta::find_scene ${mode}_$corner]
      set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
      set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
      set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
      set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
      set verdict met
      if {$hold < $::hold_wns_limit || ($corner eq "slow" && $setup < $::setup_wns_limit)} {
        set verdict missed
        incr missed
      }
      set line [format "%-5s %-4s setup slack %7.3f tns %9.2f  hold slack %7.3f tns %9.2f ns  %s" \
        $mode $corner $setup $setup_tns $hold $hold_tns $verdict]
      puts $line
      puts $report $line
    }
  }
  close $report
  foreach mode $::modes {
    set paths $::build_dir/$stage/paths_$mode.rpt
    report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 -format end > $paths
    report_checks -scenes [list ${mode}_slow ${mode}_fast] -path_delay min -group_path_count 5 -format end >> $paths
    report_checks -scenes ${mode}_slow -path_delay max -fields {slew cap fanout} >> $paths
    report_checks -scenes [list ${mode}_slow ${mode}_fast] -path_delay min -fields {slew cap fanout} >> $paths
  }
  return $missed
}

# The enable of every scan flop and clock gate comes through a tree of
# buffers and inverter pairs from the port. The walk counts the loads of each
# net and the enable pins that it reaches.
proc check_scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet scan_en]]
  set buffers 0
  set depth 0
  set largest 0
  set enables 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
          incr enables
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
    incr depth
  }
  # The rate gates' test enables are tied low, since shift closes them. No
  # other gate's may be.
  set all 0
  set tied 0
  set wrongly_tied {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL"} {
      continue
    }
    incr all
    set net [$pin getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
          if {[string match u_clkgen.u_gate_* [$inst getName]]} {
            incr tied
          } else {
            lappend wrongly_tied [$inst getName]
          }
        }
      }
    }
  }
  puts "scan_en tree: $enables of $all enable pins, $tied tied low, $buffers buffers, depth $depth, largest fanout $largest"
  if {[llength $wrongly_tied]} {
    utl::error FLW 25 "test enables tied low outside the rate gates: $wrongly_tied"
  }
  if {$enables + $tied != $all} {
    utl::error FLW 22 "the scan_en tree reaches $enables of $all enable pins"
  }
  if {$largest > $::scan_enable_fanout_limit} {
    utl::error FLW 21 "scan_en has a net of $largest loads, over $::scan_enable_fanout_limit"
  }
  return $enables
}

# PORT GATES
# The clock gate of each SRAM port, found by name. Only revision 0x04 and
# later have them.
set port_gate_pattern {u_*.u_gate_p[01].u_cell}

# VARIANT
apply_variant_settings cts
