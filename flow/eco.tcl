source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads
read_stage route
file mkdir $build_dir/eco

# CONSTRAINTS
set clock_tree_built 1
read_corner_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# EXTRACTED TIMING
read_extracted_corners $build_dir/eco
puts "routed:"
set missed [report_corner_timing eco]
file rename -force $build_dir/eco/timing.rpt $build_dir/eco/timing_routed.rpt

# SCAN INPUT HOLD
# Where the variant asks for it, each scan input whose hold slack in shift
# mode at the fast corner lies below the given target gets a delay cell at
# its first flop. The shift constraints time these inputs from the mean
# SCANCLK arrival, and the sign-off's extraction put that arrival and the
# flop's clock 0.15 ns further apart than the flow's.
set scan_hold_paths {}
if {[info exists eco_scan_input_hold]} {
  lassign $eco_scan_input_hold scan_hold_target scan_hold_cell
  foreach port [get_ports {scan_in[*]}] {
    foreach path [find_timing_paths -from $port -path_delay min -scenes shift_fast] {
      set slack [get_property $path slack]
      if {$slack < $scan_hold_target} {
        lappend scan_hold_paths [list [get_full_name $port] [get_property $path endpoint] $slack]
      }
    }
  }
  puts "eco: [llength $scan_hold_paths] scan inputs below $scan_hold_target ns of hold slack in shift mode at ff"
}

# SLEW ON EXTRACTED WIRES
# Where the variant asks for it, each SRAM clock pin whose slew at ss is
# over the given limit gets a clock buffer halfway along the wire from its
# port gate, and a
# round of design
# repair runs with test_mode and scan_en free. The sign-off's extraction
# found up to a quarter more slew than the flow's on the scan-enable tree,
# which the functional modes otherwise hold constant, and on the longest
# wires from port gates to their macros.
# The net of a port gate can also hold antenna diodes, which are no clock
# pins and must not be buffered or timed as one.
proc port_gate_macro_pins {gate} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set clock_pin_buffers {}
set buffered_pins {}
if {[info exists eco_clock_pin_slew]} {
  lassign $eco_clock_pin_slew clock_slew_limit clock_slew_cell
  set_mode full
  foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    if {![string match $port_gate_pattern [get_full_name $gate]]} {
      continue
    }
    foreach pin [port_gate_macro_pins $gate] {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_limit} {
        lappend clock_pin_buffers [list $pin $slew]
        lappend buffered_pins [get_full_name $pin]
      }
    }
  }
  puts "eco: [llength $clock_pin_buffers] SRAM clock pins over $clock_slew_limit ns of slew at ss"
}
set design_repair [info exists eco_design_slew_margin]

# EARLY SRAM CLOCK PINS
# The port gates sit on different levels of the tree, and a gate that moved
# up onto its leaf buffer's input puts its macro pin ahead of every
# register. Where the variant asks for it, each SRAM clock pin more than the
# given window ahead of the median DSPCLK sink gets small clock buffers in
# front of its gate, one for each step of its lead beyond the window, at
# least one. A pin that gets a slew buffer above is later by that buffer
# and is left alone.
set port_delays {}
if {[info exists eco_early_port_clocks]} {
  lassign $eco_early_port_clocks port_delay_window port_delay_cell port_delay_step
  set_mode full
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks DSPCLK] -edge_triggered -clock_pins] {
    set times [rise_arrivals full_slow $pin]
    if {[dict exists $times DSPCLK]} {
      lappend arrivals [lindex [dict get $times DSPCLK] 1]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    if {![string match $port_gate_pattern [get_full_name $gate]]} {
      continue
    }
    foreach pin [port_gate_macro_pins $gate] {
      if {[get_full_name $pin] in $buffered_pins} {
        continue
      }
      set arrival [lindex [dict get [rise_arrivals full_slow $pin] DSPCLK] 1]
      if {$median - $arrival > $port_delay_window} {
        lappend port_delays [list $gate $pin $arrival]
      }
    }
  }
  puts [format "eco: %d DSPCLK sinks from %.3f to %.3f ns at ss, median %.3f ns; %d SRAM clock pins more than %.2f ns ahead" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $median [llength $port_delays] $port_delay_window]
}

# A routed design that meets every check is passed on as it is, and the
# final files of the route stage stand.
if {!$missed && ![llength $scan_hold_paths] && ![llength $clock_pin_buffers] && ![llength $port_delays] && !$design_repair} {
  file copy -force $build_dir/eco/timing_routed.rpt $build_dir/eco/timing.rpt
  puts "eco: every mode and corner meets its target on extracted parasitics, nothing changed"
  write_stage eco
  exit
}

# REPAIR
# One round on the extracted parasitics. New and resized cells are placed
# and routed incrementally; the rest of the wiring stays.
remove_fillers
global_route -start_incremental
foreach entry $scan_hold_paths {
  lassign $entry port pin slack
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $scan_hold_cell -load_pins $pin -location $location
  puts [format "eco: %s to %s at %.3f ns, %s added" $port [get_full_name $pin] $slack $scan_hold_cell]
}
foreach entry $clock_pin_buffers {
  lassign $entry pin slew
  set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set gate_box [[[ord::get_db_block] findInst [get_full_name $gate]] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax] + [$gate_box xMin] + [$gate_box xMax]) / 4}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax] + [$gate_box yMin] + [$gate_box yMax]) / 4}]]]
  set cell [insert_buffer -buffer_cell $clock_slew_cell -load_pins $pin -location $location \
    -buffer_name port_clock_buffer -net_name port_clock_buffer]
  set_dont_touch $cell
  puts [format "eco: %s at %.3f ns of slew, %s halfway from its gate" [get_full_name $pin] $slew $clock_slew_cell]
}
foreach entry $port_delays {
  lassign $entry gate pin arrival
  set count [expr {max(1, int(ceil(($median - $arrival - $port_delay_window) / $port_delay_step)))}]
  set inst [[ord::get_db_block] findInst [get_full_name $gate]]
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  $inst setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    set cell [insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins [get_full_name $gate]/CLK] \
      -location $location -buffer_name port_clock_delay -net_name port_clock_delay]
    set_dont_touch $cell
  }
  $inst setDoNotTouch 1
  puts [format "eco: %s at %.3f ns, %d %s before its gate" [get_full_name $pin] $arrival $count $port_delay_cell]
}
if {$design_repair} {
  foreach mode {full half} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design -slew_margin $eco_design_slew_margin -cap_margin $eco_design_slew_margin
  foreach mode {full half} {
    set_mode $mode
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
}
# SIZING ON ONE CLOCK'S PATHS
# Where the variant asks for it, the cells on the worst path of the given
# clock in the given scene are sized, one at a time, to the drive strength
# of their kind that gives that clock the best worst slack, while that slack
# is under the target, for a number of rounds. Release 2.0's repair had
# sized up the register file's error-counter paths, which here kept their
# small cells; a larger full adder is slower on a carry chain, so each size
# is kept only where it helps.
proc clock_worst_slack {scene clock} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 1 -path_group $clock] {
    set worst [get_property $path slack]
  }
  return $worst
}
if {[info exists eco_path_sizing]} {
  lassign $eco_path_sizing sizing_scene sizing_clock sizing_target sizing_rounds
  set sizing_start [clock_worst_slack $sizing_scene $sizing_clock]
  set sized {}
  for {set round 1} {$round <= $sizing_rounds} {incr round} {
    set worst [clock_worst_slack $sizing_scene $sizing_clock]
    if {$worst >= $sizing_target} {
      break
    }
    set path [lindex [find_timing_paths -scenes $sizing_scene -path_delay max -group_path_count 1 -path_group $sizing_clock] 0]
    set changed 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        continue
      }
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch] || [string match *clk* $base] || [string match *dly* $base]} {
        continue
      }
      set best_cell $master
      set best $worst
      foreach lib_cell [get_lib_cells */${base}_*] {
        set candidate [get_name $lib_cell]
        if {$candidate eq $master || ![regexp "^${base}_\[0-9\]+\$" $candidate]} {
          continue
        }
        replace_cell [get_cells $name] $lib_cell
        set slack [clock_worst_slack $sizing_scene $sizing_clock]
        if {$slack > $best + 0.001} {
          set best $slack
          set best_cell $candidate
        }
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$best_cell] 0]
      if {$best_cell ne $master} {
        lappend sized [list $name $master $best_cell]
        set worst $best
        incr changed
      }
    }
    puts [format "eco: sizing round %d, %d cells resized on the worst %s path in %s, worst now %.3f ns" \
      $round $changed $sizing_clock $sizing_scene $worst]
    if {$changed == 0} {
      break
    }
  }
  foreach entry $sized {
    puts "eco: sized [join $entry { }]"
  }
  puts [format "eco: %d cells resized, worst %s slack in %s from %.3f to %.3f ns" [llength $sized] \
    $sizing_clock $sizing_scene $sizing_start [clock_worst_slack $sizing_scene $sizing_clock]]
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/eco/drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/eco/drc.rpt -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
utl::redirectFileBegin $build_dir/eco/antenna.rpt
set antenna_count [check_antennas -verbose]
utl::redirectFileEnd

# The router's count is that of its last pass, which the fill does not touch.
set in [open $build_dir/eco/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $in]]
close $in
set report [open $build_dir/eco/route.rpt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
close $report
puts "eco: $drc_count router violations, $antenna_count antenna violations"

# The DEF and the netlist are written before the extraction.
write_stage eco
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# TIMING
read_extracted_corners $build_dir/eco
puts "after the round:"
report_corner_timing eco
