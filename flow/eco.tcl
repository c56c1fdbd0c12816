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

# A routed design that meets every check is passed on as it is, and the
# final files of the route stage stand.
if {!$missed} {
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
