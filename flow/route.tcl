source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_grt.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads
read_stage cts
file mkdir $build_dir/route $build_dir/final

# SRAM ANTENNA VIEWS
# The gate area goes on every input pin of the SRAM masters in the database,
# and into copies of their LEFs beside the final DEF, which the sign-off
# reads in place of the kit's.
foreach lef $macro_lefs {
  set name [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 31 "no master $name in the database"
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      if {![$mterm hasDefaultAntennaModel]} {
        $mterm createDefaultAntennaModel
      }
      [$mterm getDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
      incr pins
    }
  }

  set in [open $lef]
  set text [read $in]
  close $in
  set lines 0
  set out [open $build_dir/final/$name.lef w]
  puts $out "# $name with ANTENNAGATEAREA $sram_antenna_gate_area on each input pin, written by flow/route.tcl from the kit's LEF"
  foreach line [split [string trimright $text "\n"] "\n"] {
    puts $out $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      puts $out "${indent}ANTENNAGATEAREA $sram_antenna_gate_area ;"
      incr lines
    }
  }
  close $out
  if {$lines != $pins} {
    utl::error FLW 32 "$name: $pins input pins in the database, $lines in its LEF"
  }
  puts "antenna views: $name, gate area on $pins input pins"
}

# STRAP ENDS AT SRAM PINS
# The power grid runs met4 straps to within 0.6 um of the SRAM edges, and
# where a strap ends under a met4 pin no route can leave that pin. Such ends
# are cut back to leave the pin its clearance, with the vias on the cut part
# and the straps' own pin shapes.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set clearance [expr {round($strap_pin_clearance * [$block getDbUnitsPerMicron])}]
set beside [expr {round($strap_pin_spacing * [$block getDbUnitsPerMicron])}]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend macro_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set cuts {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set low $y0
      set high $y1
      foreach pin $macro_pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$x1 + $beside <= $pin_x0 || $x0 - $beside >= $pin_x1} {
          continue
        }
        if {$pin_y0 >= $y1 && $pin_y0 - $y1 < $clearance} {
          set high [expr {min($high, $pin_y0 - $clearance)}]
        }
        if {$pin_y1 <= $y0 && $y0 - $pin_y1 < $clearance} {
          set low [expr {max($low, $pin_y1 + $clearance)}]
        }
      }
      if {$low != $y0 || $high != $y1} {
        lappend cuts [list $net $swire $box $x0 $y0 $x1 $y1 $low $high]
      }
    }
  }
}

# A via that reaches past the new end goes too, so that no enclosure is left
# sticking out of it.
set vias {}
foreach cut $cuts {
  lassign $cut net swire box x0 y0 x1 y1 low high
  foreach other [$net getSWires] {
    foreach via [$other getWires] {
      if {[$via isVia] && [$via xMax] > $x0 && [$via xMin] < $x1 && [$via yMax] > $y0 && [$via yMin] < $y1
          && ([$via yMin] < $low || [$via yMax] > $high)} {
        dict set vias $via 1
      }
    }
  }
}
foreach via [dict keys $vias] {
  odb::dbSBox_destroy $via
}
set pin_shapes 0
foreach cut $cuts {
  lassign $cut net swire box x0 y0 x1 y1 low high
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $met4 $x0 $low $x1 $high $type
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] eq $met4 && [$shape xMin] == $x0 && [$shape yMin] == $y0
            && [$shape xMax] == $x1 && [$shape yMax] == $y1} {
          odb::dbBox_destroy $shape
          odb::dbBox_create $bpin $met4 $x0 $low $x1 $high
          incr pin_shapes
        }
      }
    }
  }
}
puts "strap ends: [llength $cuts] cut back, [dict size $vias] vias and $pin_shapes pin shapes with them"
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
set clock_tree_built 1
read_corner_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $build_dir/route/congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion -verbose} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} {
  error $error
}
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> resources demand usage horizontal vertical overflow]} {
  utl::error FLW 33 "global route summary not found"
}
puts "global route: usage $usage %, overflow $overflow, limit $route_overflow_limit"
if {$overflow > $route_overflow_limit} {
  utl::error FLW 34 "global route overflow $overflow over its limit $route_overflow_limit"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "at global route:"
report_corner_timing route

# Repair on the global routes, with the margins of the tree stage.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "after repair at global route:"
report_corner_timing route

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
# The router mends antennas itself once a route closes. Any that are left get
# a repair and another route, a few rounds at most.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/route/drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/route/drc.rpt -verbose 1
}

# OPENROAD ANTENNA CHECK
for {set round 1} {1} {incr round} {
  set failing [openroad_antenna_pins $build_dir/route]
  puts "antennas: OpenROAD's check fails [llength $failing] pins after [expr {$round - 1}] rounds of diodes"
  if {![llength $failing] || $round > $openroad_rounds} {
    break
  }
  puts "antennas: [add_antenna_diodes $failing $round] diodes added"
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/route/drc.rpt -verbose 1
}
set openroad_antenna_count [llength $failing]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
utl::redirectFileBegin $build_dir/route/antenna.rpt
set antenna_count [check_antennas -verbose]
utl::redirectFileEnd

# The router's count is that of its last pass, which the fill does not touch.
set in [open $build_dir/route/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $in]]
close $in
set report [open $build_dir/route/route.rpt w]
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "openroad_antenna_pins $openroad_antenna_count"
close $report
puts "route: $drc_count router violations, $antenna_count antenna violations"

# The DEF and the netlist are written before any extraction.
write_stage route
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# TIMING
read_extracted_corners $build_dir/route
puts "extracted:"
report_corner_timing route
