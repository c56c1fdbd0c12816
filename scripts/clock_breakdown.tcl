set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_cts.tcl
source $flow/settings_route.tcl
set corner $::env(CLOCK_CORNER)
set out_file $::env(BREAKDOWN_OUT)

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

set libs [concat [list $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib] \
  [lsearch -all -inline $slow_libs *sky130_sram_*]]
foreach lib $libs {
  read_liberty $lib
}

# CONSTRAINTS
# Full mode, derates at 1, as the clock report measures insertion.
set ::clock_tree_built 1
read_sdc -mode full [dict get $mode_sdc full]
define_scene full -mode full -liberty $libs
set_mode full
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set srams [get_lib_cells -quiet */sky130_sram_*]
if {[llength $srams]} {
  set_timing_derate -early 1.0 -cell_delay $srams
  set_timing_derate -late 1.0 -cell_delay $srams
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
  set spef [file rootname $out_file].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_estimate_rc full $corner
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# WIRES
# Routed length of a net by layer, or the half perimeter of its pins where
# the net has no wires yet.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    set length [expr {[ord::dbu_to_microns [$box getDX]] + [ord::dbu_to_microns [$box getDY]]}]
    return [format "hpwl %.0f" $length]
  }
  set lengths {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]]
    if {[dict exists $lengths $layer]} {
      set length [expr {[dict get $lengths $layer] + $length}]
    }
    dict set lengths $layer $length
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [join $text ", "]
}

# Late arrival at a pin from the rising edge of the clock, whichever way the
# pin itself moves, so that inverters in the tree are followed.
proc late_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene full -digits 5 $pin}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]
        || [regexp {^r \S+:\S+ f \S+:\S+$} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
      utl::error FLW 43 "unread arrival line at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    foreach late [list $rise_late $fall_late] {
      if {[string is double -strict $late]} {
        return $late
      }
    }
  }
  return ""
}

# PATH
# A gate's enable and a select's control input are never followed.
proc clock_inputs {cell} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {GATE SCE S}} {
      lappend inputs $pin
    }
  }
  return $inputs
}

proc trace_clock {sink clock} {
  set stages {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      lappend stages [list [get_full_name $port] port $net $pin {} $clock]
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] $net $pin $driver $clock]
    set next ""
    set latest -1e9
    foreach input [clock_inputs $cell] {
      set arrival [late_arrival $input $clock]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
        set next $input
      }
    }
    if {$next eq "" && $clock ne "SMPCLK"} {
      # Above the source of a generated clock, its master is followed.
      set clock SMPCLK
      foreach input [clock_inputs $cell] {
        set arrival [late_arrival $input $clock]
        if {$arrival ne "" && $arrival > $latest} {
          set latest $arrival
          set next $input
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[llength $stages] > 40} {
      utl::error FLW 44 "clock path from [get_full_name $sink] longer than 40 stages"
    }
    set pin $next
  }
  return [lreverse $stages]
}

proc fanout {net} {
  llength [get_pins -of_objects $net -filter "direction == input"]
}

set report [open $out_file w]
puts $report "Clock path breakdown at $corner, full mode, parasitics $parasitics, from [file tail $::env(CLOCK_DEF)]"
puts $report "Arrivals in ns from the smpclk pin, without derates."

set origin [late_arrival [get_ports smpclk] SMPCLK]
foreach clock {SMPCLK DSPCLK} {
  set latest ""
  set latest_arrival -1e9
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [late_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $pin
    }
    if {[string match *sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins [list [get_full_name $pin] [expr {$arrival - $origin}]]
    }
  }
  puts $report ""
  puts $report [format "%s latest sink %s at %.3f ns" $clock [get_full_name $latest] [expr {$latest_arrival - $origin}]]
  puts $report [format "%-44s %-28s %6s %-28s %7s %7s %7s" stage cell fanout "wire um by layer" wire cell arrival]
  set previous $origin
  foreach stage [trace_clock $latest $clock] {
    lassign $stage name master net load driver stage_clock
    set load_arrival [expr {[late_arrival $load $stage_clock] - $origin}]
    if {$master eq "port"} {
      set wire_delay [expr {$load_arrival}]
      puts $report [format "%-44s %-28s %6d %-28s %7.3f %7s %7.3f" $name port [fanout $net] \
        [wire_layers [$block findNet [get_full_name $net]]] $wire_delay "" $load_arrival]
      set previous $load_arrival
      continue
    }
    set out_arrival [expr {[late_arrival $driver $stage_clock] - $origin}]
    set cell_delay [expr {$out_arrival - $previous}]
    set wire_delay [expr {$load_arrival - $out_arrival}]
    regsub {^sky130_fd_sc_hd__} $master {} master
    puts $report [format "%-44s %-28s %6d %-28s %7.3f %7.3f %7.3f" [string range $name end-43 end] $master \
      [fanout $net] [wire_layers [$block findNet [get_full_name $net]]] $wire_delay $cell_delay $load_arrival]
    set previous $load_arrival
  }
  if {[llength $macro_pins]} {
    puts $report ""
    puts $report "$clock macro clock pins"
    foreach entry [lsort -real -decreasing -index 1 $macro_pins] {
      puts $report [format "  %-40s %.3f" {*}$entry]
    }
  }
}
# Sinks below a driver, through the buffers and inverters of the tree.
proc tree_sinks {driver} {
  set sinks {}
  set drivers [list $driver]
  while {[llength $drivers]} {
    set next {}
    foreach pin $drivers {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [get_property $cell ref_name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend sinks $load
        }
      }
    }
    set drivers $next
  }
  return $sinks
}

# GATED BRANCHES
# Each clock gate's own arrival against the latest of the registers that it
# clocks, so that the depth of the tree behind it can be read.
puts $report ""
puts $report [format "%-36s %-7s %6s %8s %8s %8s" "clock gate" clock sinks "at CLK" latest behind]
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set clock [lindex [lsort [get_property $output clocks]] 0]
  if {$clock eq ""} {
    continue
  }
  set clock [get_name $clock]
  set source_clock [expr {$clock eq "DSPCLK" && [late_arrival $clock_pin DSPCLK] eq "" ? "SMPCLK" : $clock}]
  set at_clock [expr {[late_arrival $clock_pin $source_clock] - $origin}]
  set latest -1e9
  set count 0
  foreach clock_pin [tree_sinks $output] {
    set arrival [late_arrival $clock_pin $clock]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival - $origin)}]
      incr count
    }
  }
  puts $report [format "%-36s %-7s %6d %8.3f %8.3f %8.3f" [get_full_name $gate] $clock $count $at_clock $latest \
    [expr {$latest - $at_clock}]]
}

close $report
puts "breakdown written to $out_file"
