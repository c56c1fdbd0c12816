source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_grt.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/settings_meco1.tcl
source $flow_dir/meco_edits.tcl
set_thread_count $threads
read_stage $meco_start_stage
set meco_dir $build_dir/$meco_stage
file mkdir $meco_dir $meco_dir/final

# CONSTRAINTS
set clock_tree_built 1
read_corner_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# START
# Every cell, fill included, with its master and place, to show at the end
# that none changed.
set block [ord::get_db_block]
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]
puts "meco: [dict size $start_places] cells at the start"

# EDITS
global_route -start_incremental
source $::env(MECO_PATCH)
puts "meco: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"

# Every input of a used spare is on a net, and every output drives a load.
set faults 0
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      puts "meco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
      puts "meco: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 85 "metal-only ECO: $faults faults in the edited netlist"
}

# ROUTES
# The wires of every touched net are removed and the router routes them
# again on met1 to met4. Fill stays where it is.
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

destroy_touched_wires
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $meco_dir/drc.rpt -verbose 1

# ANTENNAS
# A failing net takes the nearest free spare diode of a cluster.
proc free_spare_diode {x y} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix*_diode_2_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $::spare_prefix* [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

set diodes_used 0
for {set round 1} {$round <= $meco_antenna_rounds} {incr round} {
  set failing [openroad_antenna_pins $meco_dir]
  puts "antennas: OpenROAD's check fails [llength $failing] pins, round $round"
  if {![llength $failing] && [check_antennas] == 0} {
    break
  }
  global_route -start_incremental
  foreach item $failing {
    lassign $item net_name pin ratio allowed
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    lassign [$inst getLocation] x y
    set diode [free_spare_diode $x $y]
    if {$diode eq ""} {
      utl::error FLW 86 "metal-only ECO: no free spare diode for $net_name"
    }
    meco_use [$diode getName]
    meco_rewire [$diode getName] DIODE $net_name
    incr diodes_used
  }
  destroy_touched_wires
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $meco_dir/drc.rpt -verbose 1
}
set openroad_antenna_count [llength [openroad_antenna_pins $meco_dir]]
global_connect

# CHECKS
# No cell may differ from the start in master, place or orientation.
set end_places [cell_places]
set changed 0
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    puts "meco: $name changed"
    incr changed
  }
}
incr changed [expr {[dict size $end_places] - [dict size $start_places]}]
if {$changed} {
  utl::error FLW 87 "metal-only ECO: $changed cells added, removed, moved or resized"
}
utl::redirectFileBegin $meco_dir/antenna.rpt
set antenna_count [check_antennas -verbose]
utl::redirectFileEnd
set in [open $meco_dir/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $in]]
close $in

# RECORD
set report [open $meco_dir/meco1.rpt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "openroad_antenna_pins $openroad_antenna_count"
puts $report "cells_changed $changed"
puts $report "spares_used [llength $used_spares]"
puts $report "spare_diodes_used $diodes_used"
set kept 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [$inst isDoNotTouch]} {
    incr kept
  }
}
puts $report "spares_dont_touch $kept"
puts $report "nets_rerouted [dict size $touched_nets]"
puts $report ""
puts $report "## spares used"
puts $report [join [lsort [lmap inst $used_spares {$inst getName}]] "\n"]
puts $report ""
puts $report "## nets rerouted"
puts $report [join [lsort [dict keys $touched_nets]] "\n"]
close $report
puts "meco: $drc_count router violations, $antenna_count antenna violations, [llength $used_spares] spares used,\
  [dict size $touched_nets] nets rerouted"

write_stage $meco_stage
write_db $meco_dir/final/$design.odb
write_def $meco_dir/final/$design.def
write_verilog $meco_dir/final/$design.v

# TIMING
read_extracted_corners $meco_dir/final
puts "meco: extracted"
report_corner_timing $meco_stage
