set dcr_scan_chains 16

# NETLIST
proc dcr_is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__(sdfrtp|sdfxtp|sdfstp)_[0-9]+$} $master_name]
}

proc dcr_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc dcr_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock root of a flop is the first driver back from its clock pin that
# is neither a clock gate nor a cell of one input (buffer, inverter, delay).
proc dcr_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [dcr_net_driver $net]
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    set inputs [dcr_signal_inputs $inst]
    if {$clock_in ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [$clock_in getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "dcr_clock_root: no root within 100 cells of [$flop getName]"
}

proc dcr_is_first_stage {name} {
  return [regexp {\.stage1(\$[^.]*)?$} $name]
}

# Synchronizer stages of dcr_sync2 and dcr_reset_sync
proc dcr_synchronizer_pairs {flops} {
  set second {}
  foreach name [dict keys $flops] {
    if {[regexp {^(.*)\.stage2(\$[^.]*)?$} $name -> prefix]} {
      dict set second $prefix $name
    }
  }
  set pairs {}
  foreach name [dict keys $flops] {
    if {[regexp {^(.*)\.stage1(\$[^.]*)?$} $name -> prefix] && [dict exists $second $prefix]} {
      dict set pairs $name [dict get $second $prefix]
    }
  }
  return $pairs
}

proc dcr_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Chains by flop count, one at least for each domain
proc dcr_share_chains {counts chains} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares {}
  set rest {}
  set given 0
  dict for {domain count} $counts {
    set exact [expr {double($count) * $chains / $total}]
    set share [expr {max(1, int($exact))}]
    dict set shares $domain $share
    lappend rest [list [expr {$exact - $share}] $domain]
    incr given $share
  }
  foreach item [lsort -real -decreasing -index 0 $rest] {
    if {$given >= $chains} {
      break
    }
    set domain [lindex $item 1]
    dict incr shares $domain
    incr given
  }
  while {$given > $chains} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest -1
    incr given -1
  }
  return $shares
}

# Orders units up one half of a strip and down the other, in bands that run
# back and forth, so that each chain starts and ends near the south edge.
proc dcr_snake {units band} {
  set by_x [lsort -integer -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {[lindex $unit 2] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Moves the last unit that does not end on a synchronizer's first stage to the
# end of the chain.
proc dcr_safe_end {units} {
  if {![llength $units]} {
    return {}
  }
  for {set at [expr {[llength $units] - 1}]} {$at >= 0} {incr at -1} {
    set unit [lindex $units $at]
    if {![dcr_is_first_stage [[lindex $unit 0 end] getName]]} {
      return [concat [lreplace $units $at $at] [list $unit]]
    }
  }
  error "dcr_scan_stitch: every flop of a chain is a synchronizer's first stage"
}

# CONNECTIONS
proc dcr_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc dcr_has_loads {net} {
  return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

# Unloaded buffers and tie cells, back along their inputs
proc dcr_sweep {inst} {
  while {$inst ne ""} {
    set inputs [dcr_signal_inputs $inst]
    if {[llength $inputs] > 1 || [$inst isDoNotTouch]} {
      return
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[dcr_has_loads $net]} {
          return
        }
        lappend outputs $net
      }
    }
    set input_net "NULL"
    if {[llength $inputs]} {
      set input_net [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    set inst ""
    if {$input_net ne "NULL" && ![dcr_has_loads $input_net]} {
      set driver [dcr_net_driver $input_net]
      if {$driver ne ""} {
        set inst [$driver getInst]
      }
    }
  }
}

# A scan_out port takes over the buffer that drove it, or gets a new one.
proc dcr_drive_output {block port from_net near} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "dcr_scan_stitch: the design has no port $port"
  }
  set port_net [$bterm getNet]
  set driver [dcr_net_driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs [dcr_signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set input [lindex $inputs 0]
      set old [$input getNet]
      dcr_connect $input $from_net
      if {$old ne "NULL" && ![dcr_has_loads $old]} {
        set old_driver [dcr_net_driver $old]
        if {$old_driver ne ""} {
          dcr_sweep [$old_driver getInst]
        }
      }
      return
    }
    if {[llength $inputs]} {
      error "dcr_scan_stitch: $port is driven by [$inst getName], which is neither a buffer nor a tie cell"
    }
    $driver disconnect
    dcr_sweep $inst
  }

  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_buffer"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $port_net
  set location [$near getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# STITCHING
proc dcr_scan_stitch {chain_list} {
  global dcr_scan_chains
  set block [ord::get_db_block]
  set band [expr {50 * [$block getDbUnitsPerMicron]}]

  # UNITS BY DOMAIN
  # A synchronizer's first stage travels with its second, so it feeds only
  # that flop and never ends a chain.
  set flops {}
  foreach inst [$block getInsts] {
    if {[dcr_is_scan_flop [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  if {![dict size $flops]} {
    error "dcr_scan_stitch: no scan flop found; run dcr_scan_swap first"
  }
  set partners [dcr_synchronizer_pairs $flops]
  set domains {}
  set counts {}
  set seconds [dict values $partners]
  dict for {name inst} $flops {
    if {$name in $seconds} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partners $name]} {
      lappend members [dict get $flops [dict get $partners $name]]
    }
    set root [dcr_clock_root $inst]
    lassign [dcr_center $inst] x y
    dict lappend domains $root [list $members $x $y]
    dict incr counts $root [llength $members]
  }
  if {[dict size $domains] > $dcr_scan_chains} {
    error "dcr_scan_stitch: [dict size $domains] clock domains for $dcr_scan_chains chains"
  }

  # CHAINS
  set shares [dcr_share_chains $counts $dcr_scan_chains]
  set chains {}
  foreach root [lsort [dict keys $domains]] {
    set units [lsort -integer -index 1 [dict get $domains $root]]
    set share [dict get $shares $root]
    set total [dict get $counts $root]
    set taken 0
    set strip {}
    set made 0
    foreach unit $units {
      lappend strip $unit
      incr taken [llength [lindex $unit 0]]
      if {$made < $share - 1 && $taken >= ($made + 1) * $total / double($share)} {
        lappend chains [list $root [dcr_safe_end [dcr_snake $strip $band]]]
        set strip {}
        incr made
      }
    }
    lappend chains [list $root [dcr_safe_end [dcr_snake $strip $band]]]
  }

  # CHECKS
  set orders {}
  foreach chain $chains {
    set order {}
    foreach unit [lindex $chain 1] {
      lappend order {*}[lindex $unit 0]
    }
    set index [llength $orders]
    if {![llength $order]} {
      error "dcr_scan_stitch: chain $index has no flop"
    }
    set last [lindex $order end]
    if {[dcr_is_first_stage [$last getName]]} {
      error "dcr_scan_stitch: chain $index would end on the synchronizer stage [$last getName]"
    }
    if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
      error "dcr_scan_stitch: the design has no port scan_in\[$index\]"
    }
    lappend orders $order
  }

  # STITCH
  set out [open $chain_list w]
  puts $out "# Scan chains of [$block getName], written by dcr_scan_stitch (flow/scan_stitch.tcl)."
  puts $out "# One flop a line, from scan_in to scan_out: chain, position, instance as in the netlist, clock root."
  set index 0
  foreach chain $chains order $orders {
    set root [lindex $chain 0]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set position 0
    foreach flop $order {
      dcr_connect [$flop findITerm SCD] $net
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan_q"]
        [$flop findITerm Q] connect $net
      }
      lassign [dcr_center $flop] x y
      if {$position > 0} {
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous_x $x
      set previous_y $y
      puts $out "$index\t$position\t[string map {\\ ""} [$flop getName]]\t$root"
      incr position
    }
    dcr_drive_output $block "scan_out\[$index\]" $net [lindex $order end]

    set microns [expr {$length / [$block getDbUnitsPerMicron]}]
    puts [format "dcr_scan_stitch: chain %2d  %5d flops  %7d um  %s" $index $position $microns $root]
    incr index
  }
  close $out
  return $index
}
