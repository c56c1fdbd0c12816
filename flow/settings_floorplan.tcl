# OUTLINE
set target_utilization 0.44            ;# cells of the scan netlist, taps and macros over the core
set core_aspect 1.2                    ;# height over width, long side on the west
set core_margin 10.0

# The outline is held from RTL freeze on. It is the core that 44% gave for the
# frozen RTL, with the width a whole number of sites and the height of rows.
set frozen_core_width 2199.26
set frozen_core_height 2641.12
set site_name unithd
set utilization_tolerance 0.015

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# MACROS
set west_band 450.0
set macro_channel 60.0
set facing_channel 100.0               ;# between two port 1 edges, about 70 pins
set macro_keepout 10.0

# Left open, the channels fill with cells and global routing overflows at
# their mouths, so soft blockages close them to the placer.
set channel_blockages 1
set band_blockages 0

# Port 0 (data in and out, 72 pins) faces the logic that the macro serves.
# Mirrored about the x axis (MX), a macro has its port 0 pins on top.
set macro_orientation [dict create \
  u_bank_m0 R0  u_bank_m1 R0 \
  u_bank_r0 MX  u_bank_r1 MX \
  u_twiddle MX  u_history R0 \
  u_avg_re  MX  u_avg_im  R0]

# PINS
set west_pin_layer met3
set south_pin_layer met2
set pin_corner_margin 20.0

# VARIANT
apply_variant_settings floorplan
