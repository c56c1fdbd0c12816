source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_place.tcl
set_thread_count $threads
read_stage pdn
file mkdir $build_dir/place

# CONSTRAINTS
read_timing_modes

set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 next to some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
if {[scan_scripts_ready]} {
  dcr_scan_stitch $build_dir/place/scan_chains.txt
}

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

