source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_grt.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/settings_spare.tcl
set_thread_count $threads
read_stage $spare_start_stage
set spare_dir $build_dir/$spare_stage
file mkdir $spare_dir $spare_dir/final

# CONSTRAINTS
set clock_tree_built 1
read_corner_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# START CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "spare: [dict size $start_cells] start cells"

# LOGIC AND HALOS
# Logic cells are every standard cell but taps, binned by the grid.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set pitch [expr {round($spare_pitch * $dbu)}]
set halo [expr {round($spare_macro_halo * $dbu)}]
set halos {}
set bins [dict create]
set logic_area 0.0
set group_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict lappend bins [list [expr {($x - $core_x) / $pitch}] [expr {($y - $core_y) / $pitch}]] [list $x $y]
  if {[string match $spare_group_pattern [$inst getName]] && [$master isSequential]} {
    lappend group_cells [list $x $y]
  }
}

proc in_halo {x y} {
  foreach box $::halos {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER PLACES
set clusters {}
foreach key [lsort [dict keys $bins]] {
  lassign $key column row
  set x [expr {$core_x + $column * $pitch + $pitch / 2}]
  set y [expr {$core_y + $row * $pitch + $pitch / 2}]
  if {[in_halo $x $y]} {
    set best {}
    foreach point [dict get $bins $key] {
      lassign $point px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lassign $best - x y
  }
  lappend clusters [list [format r%02dc%02d $row $column] $x $y]
}
puts "spare: [llength $clusters] grid clusters at a pitch of $spare_pitch um"

# Register groups of u_regs, split where x jumps by more than the gap.
set groups {}
set group {}
set last {}
foreach point [lsort -integer -index 0 $group_cells] {
  if {[llength $last] && [lindex $point 0] - [lindex $last 0] > $spare_group_gap * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $point
  set last $point
}
if {[llength $group]} {
  lappend groups $group
}
set group_number 0
foreach group $groups {
  incr group_number
  set middle [expr {[llength $group] / 2}]
  set x [lindex [lsort -integer [lmap point $group {lindex $point 0}]] $middle]
  set y [lindex [lsort -integer [lmap point $group {lindex $point 1}]] $middle]
  puts [format "spare: register group %d, %d registers, median at %.1f %.1f um" \
    $group_number [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set set_number 0} {$set_number < $spare_group_sets} {incr set_number} {
    lappend clusters [list g$group_number[string index abcdefgh $set_number] $x $y]
  }
}

# CELLS AND TIES
# Each cluster's tie cell drives a high and a low net to the inputs. Outputs
# stay open, and dont_touch keeps every spare out of later repairs.
global_route -start_incremental
set spare_cells {}
set spare_nets {}
set spare_area 0.0
foreach cluster $clusters {
  lassign $cluster name x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${spare_prefix}${name}_tie]
  set low [odb::dbNet_create $block ${spare_prefix}${name}_lo]
  set high [odb::dbNet_create $block ${spare_prefix}${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend spare_nets $low $high
  set cells [list $tie]
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set short [string map {sky130_fd_sc_hd__ {}} $master_name]
    set tied $low
    foreach pattern $spare_tie_high_patterns {
      if {[string match $pattern $short]} {
        set tied $high
        break
      }
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_${short}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tied
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend spare_cells [list $inst $x $y]
  }
}
puts [format "spare: %d cells in %d clusters, %.0f um2, %.2f %% of %.0f um2 of logic" \
  [llength $spare_cells] [llength $clusters] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

# PLACEMENT
# Start cells are locked, so the legalizer puts spares in free sites only.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set largest 0.0
foreach spare $spare_cells {
  lassign $spare inst x y
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) / $dbu}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "spare: legalized, largest move %.1f um, limit %.1f um" $largest $spare_displacement_limit]
if {$largest > $spare_displacement_limit} {
  utl::error FLW 71 "spare: a spare cell moved [format %.1f $largest] um from its cluster"
}
foreach spare $spare_cells {
  [lindex $spare 0] setDoNotTouch 1
}

# ROUTES
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $spare_dir/drc.rpt -verbose 1

# START CELLS BACK
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
utl::redirectFileBegin $spare_dir/antenna.rpt
set antenna_count [check_antennas -verbose]
utl::redirectFileEnd
set openroad_antenna_count [llength [openroad_antenna_pins $spare_dir]]
set in [open $spare_dir/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $in]]
close $in

# RECORD
set report [open $spare_dir/spare.rpt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "openroad_antenna_pins $openroad_antenna_count"
puts $report "clusters [llength $clusters]"
puts $report "cells_added [llength $spare_cells]"
puts $report "nets_added [llength $spare_nets]"
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "logic_area_um2 %.2f" $logic_area]
puts $report [format "largest_move_um %.1f" $largest]
puts $report ""
puts $report "## clusters"
foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "%s %.2f %.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
puts "spare: $drc_count router violations, $antenna_count antenna violations,\
  $openroad_antenna_count pins over OpenROAD's antenna ratios"

write_stage $spare_stage
write_db $spare_dir/final/$design.odb
write_def $spare_dir/final/$design.def
write_verilog $spare_dir/final/$design.v

# TIMING
read_extracted_corners $spare_dir/final
puts "spare: extracted"
report_corner_timing $spare_stage
