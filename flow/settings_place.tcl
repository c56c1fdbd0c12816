# GLOBAL PLACEMENT
# Outside the macros the core is about a sixth full. A low target density
# spreads the logic, where a target of 0.55 packed it into clusters whose
# routes overflowed.
set place_density 0.30
set place_seed 1

# CORRECTION REGION
# A cell without a unit name takes its neighbours' unit over nets of up to
# unit_label_net_limit pins, so that enables and resets do not pull whole
# units together.
set unit_label_net_limit 32
set unit_label_rounds 20
set correct_region_west_inset 0.0      ;# um of the west band that the region takes

# PORTS
set port_buffer_cell sky130_fd_sc_hd__buf_4
set case_inputs {test_mode scan_en}
set clock_inputs {smpclk pclk scanclk}

# REPAIR
set slew_margin 10
set cap_margin 10

# TARGETS
set setup_wns_limit -0.6               ;# ns at the slow corner, every mode

# VARIANT
apply_variant_settings place
