set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_cts.tcl
source $flow/scan_stitch.tcl
set_thread_count $threads
set netlist $::env(CHAIN_NETLIST)
set chain_list $::env(CHAIN_LIST)
set out_dir $::env(CHAIN_OUT)
file mkdir $out_dir

set failures 0
proc verdict {ok line} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $line"
  if {!$ok} {
    incr ::failures
  }
}

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# TRACE
# Scan data may pass buffers and inverters that later stages put in (port
# buffers, hold delays), so the trace walks through cells of one input and
# counts the inversions. Antenna diodes and functional loads are passed over.
proc passes_data {master} {
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} $master]} {
    return 1
  }
  if {[regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
    return -1
  }
  return 0
}

# {scan flops} and {output ports} that a net reaches, each as {object inverted}
proc scan_loads {net} {
  set flops {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dcr_is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops [list $inst $inverted]
        }
        continue
      }
      set kind [passes_data $master]
      if {$kind == 0 || [llength [dcr_signal_inputs $inst]] != 1} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind < 0 ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return [list $flops $ports]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[dcr_is_scan_flop [[$inst getMaster] getName]]} {
    incr all_flops
  }
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  set inverted 0
  set flops {}
  set end ""
  set problem ""
  while {$problem eq "" && $end eq ""} {
    lassign [scan_loads $net] next ports
    set outs {}
    foreach item $ports {
      if {[string match {scan_out\[*} [lindex $item 0]]} {
        lappend outs $item
      }
    }
    if {[llength $next] == 1 && ![llength $outs]} {
      lassign [lindex $next 0] flop link
      set inverted [expr {$inverted ^ $link}]
      lappend flops [list [plain_name [$flop getName]] $inverted $flop]
      if {[llength $flops] > $all_flops} {
        set problem "the chain runs in a loop"
      }
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set problem "[plain_name [$flop getName]]/Q drives no net"
      }
    } elseif {![llength $next] && [llength $outs] == 1} {
      lassign [lindex $outs 0] end link
      set inverted [expr {$inverted ^ $link}]
    } else {
      set problem "after [llength $flops] flops the data reaches [llength $next] scan inputs and [llength $outs] scan outputs"
    }
  }
  if {$problem ne ""} {
    verdict 0 "chain $index from $port: $problem"
    continue
  }
  dict set chains $index [dict create scan_in $port scan_out $end flops $flops inverted $inverted]
}

set chained 0
dict for {index chain} $chains {
  incr chained [llength [dict get $chain flops]]
}
verdict [expr {[dict size $chains] > 0 && $chained == $all_flops}] \
  "[dict size $chains] chains from the scan_in ports hold $chained of the netlist's $all_flops scan flops"

# CLOCKS
# The capture clock of each chain in the full mode, and its shift clock,
# from the constraints of each mode. Every flop of a chain must see the same.
foreach mode {full shift} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [corner_libs slow]
  read_mode_sdc $mode
}
proc flop_clocks {scene flop} {
  return [lsort [dict keys [rise_arrivals $scene [get_pins [$flop getName]/CLK]]]]
}
dict for {index chain} $chains {
  foreach mode {full shift} {
    set seen {}
    foreach item [dict get $chain flops] {
      dict set seen [flop_clocks $mode [lindex $item 2]] 1
    }
    set clocks [dict keys $seen]
    if {[llength $clocks] == 1 && [llength [lindex $clocks 0]] == 1} {
      dict set chains $index ${mode}_clock [lindex $clocks 0]
    } else {
      verdict 0 "chain $index: its flops see the $mode mode clocks {[join $clocks {} {}]}"
      dict set chains $index ${mode}_clock "-"
    }
  }
  dict set chains $index root [dcr_clock_root [lindex [dict get $chain flops] 0 2]]
}

# PLACE STAGE LIST
# The stitch wrote its chains at placement, and later stages may resize or
# buffer but never reorder them.
set in [open $chain_list]
set listed {}
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]]} {
    verdict 0 "$chain_list line $number does not read: $line"
    continue
  }
  lassign $fields index position name root
  set before [expr {[dict exists $listed $index] ? [llength [dict get $listed $index]] : 0}]
  if {$position != $before} {
    verdict 0 "$chain_list line $number: position $position out of turn in chain $index"
  }
  dict lappend listed $index [list $name $root]
}
close $in

verdict [expr {[dict size $listed] == [dict size $chains]}] \
  "$chain_list lists [dict size $listed] chains, the netlist has [dict size $chains]"
dict for {index chain} $chains {
  set traced [lmap item [dict get $chain flops] {lindex $item 0}]
  if {![dict exists $listed $index]} {
    verdict 0 "chain $index is not in $chain_list"
    continue
  }
  set names [lmap item [dict get $listed $index] {lindex $item 0}]
  set roots [lsort -unique [lmap item [dict get $listed $index] {lindex $item 1}]]
  set at -1
  for {set position 0} {$position < max([llength $names], [llength $traced])} {incr position} {
    if {[lindex $names $position] ne [lindex $traced $position]} {
      set at $position
      break
    }
  }
  set root_ok [expr {$roots eq [list [dict get $chain root]]}]
  if {$at < 0 && $root_ok} {
    verdict 1 "chain $index: [llength $traced] flops from [dict get $chain scan_in] to [dict get $chain scan_out], in the listed order, root [dict get $chain root]"
  } elseif {$at >= 0} {
    verdict 0 "chain $index differs from the list at position $at: netlist '[lindex $traced $at]', list '[lindex $names $at]'"
  } else {
    verdict 0 "chain $index: root [dict get $chain root] in the netlist, {$roots} in the list"
  }
}

# DESCRIPTION
set out [open $out_dir/chains.tsv w]
puts $out [join {chain scan_in scan_out shift_clock capture_clock clock_root length inverted} "\t"]
dict for {index chain} $chains {
  puts $out [join [list $index [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain shift_clock] \
    [dict get $chain full_clock] [dict get $chain root] [llength [dict get $chain flops]] [dict get $chain inverted]] "\t"]
}
close $out
set out [open $out_dir/flops.tsv w]
puts $out [join {chain position instance inverted} "\t"]
dict for {index chain} $chains {
  set position 0
  foreach item [dict get $chain flops] {
    puts $out [join [list $index $position [lindex $item 0] [lindex $item 1]] "\t"]
    incr position
  }
}
close $out

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
