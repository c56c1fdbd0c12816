source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_floorplan.tcl
source $flow_dir/settings_place.tcl
set_thread_count $threads
read_stage pdn
file mkdir $build_dir/place

# CONSTRAINTS
read_timing_modes

set_routing_layers -signal $signal_layers -clock $clock_layers

set_placement_padding -masters $padded_masters -left 1 -right 1

# CORRECTION REGION
# Left free, the correction unit spreads over the west band, the middle band
# and the strip below the history bank, and the clock gate that serves all
# its registers then needs 2 ns of tree. For global placement alone its
# cells are held in a region beside the average banks, which it reads and
# writes, between the west band and the banks' channel.
set block [ord::get_db_block]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set average_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_avg_(re|im)[./]} [$inst getName]]} {
    lappend average_boxes [$inst getBBox]
  }
}
if {[llength $average_boxes] != 2} {
  utl::error FLW 61 "expected two average banks, found [llength $average_boxes]"
}
set region_x1 [expr {$core_lx + $west_band - $correct_region_west_inset}]
set region_x2 [expr {min([ord::dbu_to_microns [[lindex $average_boxes 0] xMin]], \
  [ord::dbu_to_microns [[lindex $average_boxes 1] xMin]]) - $macro_channel}]
set region_y1 [expr {min([ord::dbu_to_microns [[lindex $average_boxes 0] yMin]], \
  [ord::dbu_to_microns [[lindex $average_boxes 1] yMin]])}]
set region_y2 [expr {max([ord::dbu_to_microns [[lindex $average_boxes 0] yMax]], \
  [ord::dbu_to_microns [[lindex $average_boxes 1] yMax]])}]

source $flow_dir/unit_labels.tcl
set unit [unit_labels $block $unit_label_net_limit $unit_label_rounds]
lassign $unit_labels_counts labelled unnamed_count round

set region [odb::dbRegion_create $block correct_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $region_x1 $region_y1 $region_x2 $region_y2] {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region correct_group]
set region_area 0.0
dict for {inst name} $unit {
  if {$name eq "u_correct"} {
    $group addInst $inst
    set master [$inst getMaster]
    set region_area [expr {$region_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "correction region: %d cells, %.0f um2 in (%.0f %.0f) to (%.0f %.0f) um, %.0f %% full; %d of %d unnamed cells labelled in %d rounds" \
  [llength [$group getInsts]] $region_area $region_x1 $region_y1 $region_x2 $region_y2 \
  [expr {100.0 * $region_area / (($region_x2 - $region_x1) * ($region_y2 - $region_y1))}] \
  $labelled $unnamed_count $round]

# REGISTER FILE REGION
# Only where the flow's variant asks for it.
set regs_group {}
if {[info exists regs_region_units]} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $regs_region_pins {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pin_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  set pin_ys [lsort -real $pin_ys]
  set regs_middle [lindex $pin_ys [expr {[llength $pin_ys] / 2}]]
  set regs_x1 $core_lx
  set regs_x2 [expr {$core_lx + $west_band}]
  set regs_y1 [expr {$regs_middle - $regs_region_height / 2}]
  set regs_y2 [expr {$regs_middle + $regs_region_height / 2}]
  set regs_region [odb::dbRegion_create $block regs_region]
  $regs_region setRegionType INCLUSIVE
  odb::dbBox_create $regs_region {*}[lmap value [list $regs_x1 $regs_y1 $regs_x2 $regs_y2] {ord::microns_to_dbu $value}]
  set regs_group [odb::dbGroup_create $regs_region regs_group]
  set regs_area 0.0
  dict for {inst name} $unit {
    if {$name in $regs_region_units} {
      $regs_group addInst $inst
      set master [$inst getMaster]
      set regs_area [expr {$regs_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "register file region: %d cells of %s, %.0f um2 in (%.0f %.0f) to (%.0f %.0f) um, %.0f %% full, around the median of %d pins" \
    [llength [$regs_group getInsts]] $regs_region_units $regs_area $regs_x1 $regs_y1 $regs_x2 $regs_y2 \
    [expr {100.0 * $regs_area / (($regs_x2 - $regs_x1) * ($regs_y2 - $regs_y1))}] [llength $pin_ys]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Later steps add clock and repair buffers that belong to no group, and
# legalization would push them out of the region, so it goes once the cells
# have their places.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {$regs_group ne ""} {
  odb::dbGroup_destroy $regs_group
  odb::dbRegion_destroy $regs_region
}

# SCAN CHAINS
if {[scan_scripts_ready]} {
  dcr_scan_stitch $build_dir/place/scan_chains.txt
}

# UNIT CLOCK GATES
# Placement leaves the unit gates beside their enable logic, up to 1 mm from
# the registers they clock, and their trees then start far from their sinks.
# Each gate goes to the median of its sinks before the repair, so that the
# scan_en tree is built to the gates where they stay. An SRAM port's gate
# goes to the macro's clock pin.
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
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      }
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

