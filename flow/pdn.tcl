source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_pdn.tcl
set_thread_count $threads
read_stage floorplan

# SUPPLY CONNECTIONS
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# The block is fed where its straps meet the die edge, so the straps run out
# to the boundary and become pins there.
define_pdn_grid -name core -starts_with POWER -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# met5 crosses each SRAM and drops onto the met4 sides of its supply ring.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -starts_with POWER -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage pdn
