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

# PLACES
# Cluster targets and legal, wire-free sites for every spare, computed from
# release 1.2's routed DEF by scripts/spare_place.py.
set clusters [dict create]
set places {}
set in [open $::env(SPARE_PLACES)]
foreach line [split [read $in] "\n"] {
  if {[llength $line] == 8} {
    lassign $line cell master x y orient cluster target_x target_y
    lappend places [list $cell $master $x $y $orient $cluster $target_x $target_y]
    dict set clusters $cluster [list $target_x $target_y]
  }
}
close $in
puts "spare: [llength $places] cells in [dict size $clusters] clusters from $::env(SPARE_PLACES)"

# CELLS AND TIES
# Each cluster's tie cell drives a high and a low net to the inputs. Outputs
# stay open, and dont_touch keeps every spare out of later repairs.
global_route -start_incremental
set spare_cells {}
set spare_nets {}
set spare_area 0.0
dict for {cluster target} $clusters {
  set low [odb::dbNet_create $block ${spare_prefix}${cluster}_lo]
  set high [odb::dbNet_create $block ${spare_prefix}${cluster}_hi]
  lappend spare_nets $low $high
}
foreach place $places {
  lassign $place cell master_name x y orient cluster target_x target_y
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${spare_prefix}$cell]
  set low [$block findNet ${spare_prefix}${cluster}_lo]
  set high [$block findNet ${spare_prefix}${cluster}_hi]
  if {$master_name eq $spare_tie} {
    [$inst findITerm LO] connect $low
    [$inst findITerm HI] connect $high
  } else {
    set short [string map {sky130_fd_sc_hd__ {}} $master_name]
    set tied $low
    foreach pattern $spare_tie_high_patterns {
      if {[string match $pattern $short]} {
        set tied $high
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tied
      }
    }
  }
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend spare_cells [list $inst $target_x $target_y]
}
puts [format "spare: %d cells placed, %.0f um2" [llength $spare_cells] $spare_area]

# Start cells are locked, and the spares' sites are already legal, so the
# check must find nothing to move.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
set largest 0.0
foreach spare $spare_cells {
  lassign $spare inst x y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "spare: largest distance from a cluster's target %.1f um, limit %.1f um" $largest $spare_displacement_limit]
check_placement -verbose
foreach spare $spare_cells {
  [lindex $spare 0] setDoNotTouch 1
}

# ROUTES
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $spare_dir/drc.rpt -verbose 1

# OPENROAD ANTENNA CHECK
# The spares' routes can push a start net past a ratio that the router's own
# check passes. As in the route stage, such a pin gets diodes beside it and
# the nets are routed again, with the spares held where they are.
for {set round 1} {1} {incr round} {
  set failing [openroad_antenna_pins $spare_dir]
  puts "spare: OpenROAD's antenna check fails [llength $failing] pins after [expr {$round - 1}] rounds of diodes"
  if {![llength $failing] || $round > $openroad_rounds} {
    break
  }
  puts "spare: [add_antenna_diodes $failing spare$round] diodes added"
  foreach spare $spare_cells {
    [lindex $spare 0] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach spare $spare_cells {
    [lindex $spare 0] setPlacementStatus PLACED
  }
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $spare_dir/drc.rpt -verbose 1
}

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
puts $report "clusters [dict size $clusters]"
puts $report "cells_added [llength $spare_cells]"
puts $report "nets_added [llength $spare_nets]"
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "largest_move_um %.1f" $largest]
puts $report ""
puts $report "## clusters"
dict for {name target} $clusters {
  lassign $target x y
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
