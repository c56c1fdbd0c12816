source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
set_thread_count $threads
read_stage place
file mkdir $build_dir/cts

# CONSTRAINTS
read_corner_modes $tree_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement

# CLOCK ROOTS
# SMPCLK and PCLK start at their scan selects. The two rate gates take the
# smpclk pin itself, and DSPCLK starts at the OR behind them, so its tree is
# balanced with SMPCLK's at the crossing registers. The SRAM clock pins are
# sinks of DSPCLK's tree like the flops.
proc select_output {port} {
  set input {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {[string match *mux2* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend input $pin
    }
  }
  if {[llength $input] != 1} {
    utl::error FLW 23 "$port reaches [llength $input] pins, expected its scan select alone"
  }
  return [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]
}

proc driver_cells {cell} {
  set drivers {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $pin]
    }
  }
  return $drivers
}

set_mode full
set smp_root [select_output smpclk]
set p_root [select_output pclk]
set dsp_root [get_property [get_clocks DSPCLK] sources]
set root_cells [driver_cells [get_cells -of_objects $dsp_root]]  ;# rate gates and the scan clock's AND
set rate_gates {}
foreach cell $root_cells {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
    lappend rate_gates $cell
  }
}
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "clock roots: SMPCLK [get_full_name $smp_root], PCLK [get_full_name $p_root], DSPCLK [get_full_name $dsp_root]"
puts "rate gates: [lmap gate $rate_gates {get_full_name $gate}], clock gates: [llength $gates]"
set_dont_touch [get_cells -of_objects [list $smp_root $p_root $dsp_root]]
set_dont_touch $gates

# ROOT CELLS
# Placement leaves the rate gates and the OR near their enable logic, and
# the select up to 300 um from its pin, so that the pin and the select drive
# long wires with slow edges. The select goes to the row at the smpclk pin
# and the DSPCLK root cells into the same row beside it.
set block [ord::get_db_block]
set select [$block findInst [get_full_name [get_cells -of_objects $smp_root]]]
set pin_box [[$block findBTerm smpclk] getBBox]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set select_x [ord::microns_to_dbu [expr {$core_lx + 2.0}]]
set select_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$select setDoNotTouch 0
$select setLocation $select_x $select_y
$select setDoNotTouch 1
set step [ord::microns_to_dbu $root_cell_pitch]
set offset $step
foreach cell [concat $root_cells [get_cells -of_objects $dsp_root]] {
  set inst [$block findInst [get_full_name $cell]]
  $inst setDoNotTouch 0
  $inst setLocation [expr {$select_x + $offset}] $select_y
  $inst setDoNotTouch 1
  incr offset $step
}
detailed_placement
estimate_parasitics -placement

# SELECT INPUTS
# The selects' and the scan AND's test inputs are held constant in the
# functional modes, so no repair sees them, and the root cells have just
# moved away from the cell that drives those inputs. Where the flow's
# variant asks for it, a smaller driver whose only loads are root cells
# takes the size given, so that it drives the longer wire with a sharp edge.
if {[info exists select_driver_size]} {
  set root_names [lmap cell [concat $root_cells [get_cells -of_objects [list $smp_root $p_root $dsp_root]]] {get_full_name $cell}]
  set resized {}
  foreach name $root_names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [llength [get_property $pin clocks]]} {
        continue
      }
      set driver {}
      set only_roots 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[[$other getInst] getName] ni $root_names} {
          set only_roots 0
        }
      }
      if {$driver eq "" || !$only_roots || [$driver getName] in $resized} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![regexp {_([0-9]+)$} $master -> size] || $size >= $select_driver_size} {
        continue
      }
      set bigger [regsub {_[0-9]+$} $master _$select_driver_size]
      if {[[ord::get_db] findMaster $bigger] ne "NULL"} {
        $driver swapMaster [[ord::get_db] findMaster $bigger]
        $driver setDoNotTouch 1
        lappend resized [$driver getName]
        puts "select inputs: [$driver getName] from $master to $bigger, driving [$net getName]"
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# The clock net of each rate gate, which the tree must leave as it is
set gate_clock_nets [dict create]
foreach gate $rate_gates {
  set inst [$block findInst [get_full_name $gate]]
  dict set gate_clock_nets [get_full_name $gate] [[$inst findITerm CLK] getNet]
}

# CLOCK TREES
clock_tree_synthesis -max_slew $tree_max_slew
report_cts -out_file $build_dir/cts/tree.rpt

# RATE GATES
# In full mode the half-rate gate is closed, and the builder hangs it on a
# leaf of a tree like a register. Both gates go back onto the smpclk net, so
# that DSPCLK arrives alike at both rates.
foreach gate $rate_gates {
  set inst [$block findInst [get_full_name $gate]]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set root_net [dict get $gate_clock_nets [get_full_name $gate]]
  if {$old_net eq $root_net} {
    continue
  }
  $inst setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $root_net
  $inst setDoNotTouch 1
  puts "rate gates: [get_full_name $gate] moved from [$old_net getName] to the root"
  if {[llength [$old_net getITerms]] == 1} {
    set buffer [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
  }
}

# PORT GATES
# The builder takes each SRAM port's gate as a sink like a register, and the
# gate's own delay would then put the macro pin a stage later than the
# registers. Each gate on a leaf net moves up onto the input net of the
# leaf buffer and goes to that buffer's place, so that the upper net stays
# as short as the builder made it and the gate drives the wire to its macro
# pin. The buffer goes where the gate was its only load. A gate that the
# builder hung beside other buffers stays.
set port_gates {}
foreach gate $gates {
  if {[string match $port_gate_pattern [get_full_name $gate]]} {
    lappend port_gates $gate
  }
}
puts "port gates: [llength $port_gates] of the clock gates match $port_gate_pattern"
foreach gate $port_gates {
  set inst [$block findInst [get_full_name $gate]]
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set driver {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
    puts "port gates: [get_full_name $gate] stays on [$leaf_net getName], which no clock buffer drives"
    continue
  }
  set buffered 0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    puts "port gates: [get_full_name $gate] stays on [$leaf_net getName], which also drives buffers"
    continue
  }
  set upper_net [[$driver findITerm A] getNet]
  lassign [$driver getLocation] leaf_x leaf_y
  $inst setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $upper_net
  $inst setLocation $leaf_x $leaf_y
  $inst setDoNotTouch 1
  set left [expr {[llength [$leaf_net getITerms]] - 1}]
  if {$left == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    puts "port gates: [get_full_name $gate] takes the place of its leaf buffer on [$upper_net getName]"
  } else {
    puts "port gates: [get_full_name $gate] moved up onto [$upper_net getName], its leaf buffer keeps $left loads"
  }
}

# The tree builder may leave a small clock without a tree.
foreach root [list $smp_root $p_root $dsp_root] {
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]]
  if {$fanout > $root_fanout_limit} {
    utl::error FLW 24 "clock root [get_full_name $root] still drives $fanout pins"
  }
}

# SHIFT MODE
reread_after_tree $tree_modes
read_corner_modes {shift capture}
estimate_parasitics -placement

# SCANCLK
# In shift mode SCANCLK runs through both selects, and the short PCLK tree
# would clock the APB side about 2 ns before the rest. Delay cells in front
# of the PCLK select's scan input make up the difference in shift mode alone.
set_mode full
set p_sinks [all_registers -clock [get_clocks PCLK] -edge_triggered -clock_pins]
set smp_sinks [all_registers -clock [get_clocks SMPCLK] -edge_triggered -clock_pins]
set_mode shift
set scan_input {}
foreach pin [get_pins -of_objects [get_cells -of_objects $p_root] -filter "direction == input"] {
  if {[llength [get_property $pin clocks]]} {
    lappend scan_input $pin
  }
}
if {[llength $scan_input] != 1} {
  utl::error FLW 27 "SCANCLK reaches [llength $scan_input] inputs of the PCLK select"
}

proc shift_gap {scene} {
  expr {[mean_late_arrival $scene $::smp_sinks] - [mean_late_arrival $scene $::p_sinks]}
}

# Each kind of delay cell, from the slowest, is added while the PCLK tree
# stays ahead. Only the finest may end past the SMPCLK tree, where that
# comes closer. A cell that fails this is taken out again.
unset_dont_touch [get_cells -of_objects $p_root]
set gap [shift_gap shift_slow]
set initial $gap
set delay_cells {}
foreach delay_cell $scan_delay_cells {
  while {[llength $delay_cells] < $scan_delay_cells_max} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $scan_input \
      -buffer_name scanclk_delay -net_name scanclk_delay]
    estimate_parasitics -placement
    set next [shift_gap shift_slow]
    set finest [expr {$delay_cell eq [lindex $scan_delay_cells end]}]
    if {abs($next) >= abs($gap) || ($next < 0.0 && !$finest)} {
      remove_buffers $cell
      estimate_parasitics -placement
      set gap [shift_gap shift_slow]
      break
    }
    lappend delay_cells $cell
    set gap $next
  }
}
set_dont_touch [concat $delay_cells [get_cells -of_objects $p_root]]
puts [format "SCANCLK: %d delay cells before %s; in shift mode the PCLK tree ends %.3f ns before the SMPCLK tree, %.3f ns at the fast corner (%.3f ns without them)" \
  [llength $delay_cells] [get_full_name $scan_input] $gap [shift_gap shift_fast] $initial]

# TIMING AFTER THE TREE
puts "after the tree:"
report_corner_timing cts

# REPAIR
# Setup repair keeps pin order and logic, which leaves the netlist easy to
# prove against synthesis.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# SCAN ENABLE
if {$scan_enabled} {
  check_scan_enable_tree
}

# TIMING
estimate_parasitics -placement
puts "after repair:"
report_corner_timing cts
write_stage cts
