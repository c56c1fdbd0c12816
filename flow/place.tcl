source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_place.tcl
set_thread_count $threads
read_stage pdn
file mkdir $build_dir/place

# CONSTRAINTS
read_timing_modes

set_routing_layers -signal $signal_layers -clock $clock_layers

set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
if {[scan_scripts_ready]} {
  dcr_scan_stitch $build_dir/place/scan_chains.txt
}

# UNIT CLOCK GATES
# Placement leaves the unit gates beside their enable logic, up to 1 mm from
# the registers they clock, and their trees then start far from their sinks.
# Each gate goes to the median of its sinks before the repair, so that the
# scan_en tree is built to the gates where they stay.
set block [ord::get_db_block]
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set name [get_full_name $gate]
  if {[string match u_clkgen.* $name]} {
    continue
  }
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "unit clock gates: %s moved %.0f um to the median of its %d sinks" $name \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $xs]]
}

# PORT BUFFERS
# Every port that switches meets a buffer beside its pin. The buffering
# command leaves out clock inputs and inputs under case analysis, and passes
# over a few others, so each input that still reaches logic gets its buffer
# at the pin here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in $clock_inputs} {
    continue
  }
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_[0-9]+$} [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location [list $pin_x $pin_y] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
  puts "port buffers: $port buffered at its pin"
}

# Later repairs may remove a buffer that they did not place, so every port
# buffer is kept from here on.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_inputs} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"

# LEGALIZATION AND REPAIR
# Estimates and repair pass over nets that case analysis holds constant, and
# both functional modes hold test_mode and scan_en low. Their cases are
# lifted for the repair, so that both trees reach their pins with sharp edges.
detailed_placement
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $case_inputs]
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach mode $modes {
  set_mode $mode
  set_case_analysis 0 [get_ports $case_inputs]
}

# Later repairs see both inputs as constants again and would shrink their
# trees, so the trees' buffers are kept as they are now.
foreach port $case_inputs {
  set nets [list [$block findNet $port]]
  set tree_cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
          continue
        }
        lappend tree_cells [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set_dont_touch [get_cells $tree_cells]
  puts "$port tree: [llength $tree_cells] buffers kept"
}
global_connect
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_mode_timing place $setup_wns_limit
write_verilog $build_dir/place/$design.v
write_stage place

