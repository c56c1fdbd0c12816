source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_grt.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/settings_eco1.tcl
set_thread_count $threads
read_stage $eco_start_stage
set eco_dir $build_dir/$eco_stage
file mkdir $eco_dir $eco_dir/final

# CONSTRAINTS
set clock_tree_built 1
read_corner_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# START CELLS
# Every cell of the released block but its fill, with its placement state.
set block [ord::get_db_block]
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_cells] start cells"

proc each_start_cell {script} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      uplevel 1 [list set inst $inst]
      uplevel 1 [list set status [dict get $::start_cells [$inst getName]]]
      uplevel 1 $script
    }
  }
}

# NETLIST EDITS
# The edits come from the patched synthesis, written by the diff script as
# plain commands. These procedures find each object by query and note the
# nets whose pins change.
set touched_nets [dict create]

proc eco_net {inst pin} {
  set pins [get_pins -quiet $inst/$pin]
  if {[llength $pins] != 1} {
    utl::error FLW 61 "ECO: $inst/$pin matches [llength $pins] pins"
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] != 1} {
    utl::error FLW 62 "ECO: $inst/$pin is on no net"
  }
  dict set ::touched_nets [get_full_name $net] 1
  return $net
}

proc eco_connect {net inst pin} {
  connect_pin $net $inst/$pin
  dict set ::touched_nets [get_full_name $net] 1
}

proc eco_rewire {inst pin net} {
  set pins [get_pins -quiet $inst/$pin]
  if {[llength $pins] != 1} {
    utl::error FLW 63 "ECO: register pin $inst/$pin matches [llength $pins] pins"
  }
  set old [get_nets -quiet -of_objects $pins]
  if {[llength $old] == 1} {
    dict set ::touched_nets [get_full_name $old] 1
    disconnect_pin $old $pins
  }
  connect_pin $net $pins
  dict set ::touched_nets [get_full_name $net] 1
}

proc eco_remove {inst} {
  set cells [get_cells -quiet $inst]
  if {[llength $cells] != 1} {
    utl::error FLW 64 "ECO: cell $inst matches [llength $cells] cells"
  }
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells]] {
    dict set ::touched_nets [get_full_name $net] 1
  }
  lappend ::removed_cells [get_full_name $cells]
  delete_instance $cells
}

global_route -start_incremental
set removed_cells {}
source $::env(ECO_PATCH)

# Nets that the removed cells leave without pins go too.
set nets_deleted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr nets_deleted
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match $eco_cell_prefix* [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, $nets_deleted empty nets deleted"

# Every input of a new cell is driven, and every cell that drives no load is
# a dead gate that the edits left behind.
set faults 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    puts "eco: $name drives nothing"
    incr faults
  }
}
if {$faults} {
  utl::error FLW 65 "ECO: $faults faults in the edited netlist"
}

# PLACEMENT
# A new cell starts at the median of its connected pins in each direction,
# which gives the least wire where the pins lie in clusters far apart (the
# registers of one count sit in two places of the die). Pins of other new
# cells count once these have a place, and the legalizer moves only new
# cells.
each_start_cell {
  if {$status ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
set places [dict create]
for {set pass 0} {$pass < $eco_placement_passes} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] other_x other_y
        } elseif {[$other_inst isPlaced] && ![string match $eco_cell_prefix* [$other_inst getName]]} {
          set box [$other getBBox]
          set other_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set other_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } else {
          continue
        }
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    if {[llength $xs]} {
      set middle [expr {[llength $xs] / 2}]
      dict set places [$inst getName] [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 66 "ECO: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set largest 0.0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {hypot($placed_x - $x, $placed_y - $y) / [$block getDbUnitsPerMicron]}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "eco: new cells legalized, largest move %.1f um, limit %.1f um" $largest $eco_displacement_limit]
if {$largest > $eco_displacement_limit} {
  utl::error FLW 67 "ECO: a new cell moved [format %.1f $largest] um from its start"
}

# ROUTES
# The wires of every net whose pins changed are removed, and the router
# routes those nets again.
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
global_connect
destroy_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: at global route"
report_corner_timing $eco_stage
file rename -force $eco_dir/timing.rpt $eco_dir/timing_grt.rpt
foreach mode $modes {
  file rename -force $eco_dir/paths_$mode.rpt $eco_dir/paths_grt_$mode.rpt
}

# REPAIR AT GLOBAL ROUTE
# The new counts are carry chains between registers up to 1.2 mm apart, and
# only on the global routes does the repair rebuild their logic. It takes
# setup alone and new cells alone: start cells are not touched, and every
# path of the released block meets its target on these estimates.
proc repair_new_cells {script} {
  each_start_cell {
    $inst setDoNotTouch 1
  }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set ::touched_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  destroy_touched_wires
  global_route -end_incremental
  each_start_cell {
    $inst setDoNotTouch 0
  }
  return [expr {[llength [$block getInsts]] - $before}]
}

set_opt_config -area_per_period $eco_area_per_period -keep_cones 0
set added [repair_new_cells {
  repair_timing -setup -setup_margin $eco_setup_margin
}]
estimate_parasitics -global_routing
puts "eco: after setup repair at global route, $added cells more"
report_corner_timing $eco_stage
file rename -force $eco_dir/timing.rpt $eco_dir/timing_grt_repair.rpt

# DETAILED ROUTE
proc route_and_mend_antennas {} {
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::eco_dir/drc.rpt -verbose 1
  for {set round 1} {$round <= $::antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
      -output_drc $::eco_dir/drc.rpt -verbose 1
  }
}

route_and_mend_antennas

# REPAIR ON EXTRACTED PARASITICS
# Slew, capacitance, setup and hold are judged on extracted parasitics, on
# which every path and net of the released block meets its target, so only
# new logic is repaired. A hold margin just under zero keeps the repair off
# ends that meet hold narrowly.
proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all {VIOLATED} $text]
}

for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  read_extracted_corners $eco_dir
  puts "eco: extracted, before repair round $round"
  set missed [report_corner_timing $eco_stage]
  file rename -force $eco_dir/timing.rpt $eco_dir/timing_round$round.rpt
  set violations [limit_violations]
  puts "eco: $violations slew, capacitance and fanout violations"
  if {!$missed && !$violations} {
    break
  }
  set added [repair_new_cells {
    repair_design
    if {$missed} {
      repair_timing -setup -setup_margin $eco_setup_margin
      repair_timing -hold -hold_margin $eco_hold_margin
    }
  }]
  puts "eco: repair round $round, $added cells more"
  route_and_mend_antennas
}

# OPENROAD ANTENNA CHECK
for {set round 1} {1} {incr round} {
  set failing [openroad_antenna_pins $eco_dir]
  puts "antennas: OpenROAD's check fails [llength $failing] pins after [expr {$round - 1}] rounds of diodes"
  if {![llength $failing] || $round > $openroad_rounds} {
    break
  }
  puts "antennas: [add_antenna_diodes $failing eco1_$round] diodes added"
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $eco_dir/drc.rpt -verbose 1
}
set openroad_antenna_count [llength $failing]

# START CELLS BACK
each_start_cell {
  $inst setPlacementStatus $status
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
utl::redirectFileBegin $eco_dir/antenna.rpt
set antenna_count [check_antennas -verbose]
utl::redirectFileEnd

set in [open $eco_dir/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $in]]
close $in

# RECORD
# Cells against the start, fill aside, and the nets that were routed again.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}
set report [open $eco_dir/eco1.rpt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "openroad_antenna_pins $openroad_antenna_count"
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "nets_rerouted $rerouted"
puts $report ""
puts $report "## added"
puts $report [join [lsort $added] "\n"]
puts $report ""
puts $report "## removed"
puts $report [join [lsort $removed_cells] "\n"]
close $report
puts "eco: $drc_count router violations, $antenna_count antenna violations, [llength $added] cells added,\
  [llength $removed_cells] removed, $rerouted nets rerouted"

write_stage $eco_stage
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v

# TIMING
read_extracted_corners $eco_dir/final
puts "eco: extracted"
report_corner_timing $eco_stage
