# COMPACT DERIVATIVE (RELEASE 3.0)
# Release 2.0's netlist in a denser outline. Everything of release 2.0's
# variant holds, the register file region among it.
source $flow_dir/settings_lp.tcl

# OUTLINE
# The derivative's own requirement: 60 % utilization, height over width 1.2
# with the long side west. The core is the one that 60 % gives for release
# 2.0's netlist. The west band is what a row of two banks with three 60 um
# channels leaves, less a site of snapping on each bank, so that the east
# bank keeps its channel to the core edge.
# The bands between the bank rows and the middle rows leave 76 um of rows.
# An engine placed there is laid out in one long strip whose own nets
# overflowed the band's horizontal tracks (1,365 tracks over at global
# route), so the bands carry routes and repair buffers only.
set variant_settings(floorplan) {
  target_utilization 0.60
  frozen_core_width 1872.66
  frozen_core_height 2246.72
  west_band 325.0
  band_blockages 1
}

# REGISTER FILE
# Release 2.0's register file band is 400 um tall. Here it would stand 12 %
# full while the rest of the west band packs capture, the reference engine
# and the sequencer, whose routes then overflowed beside the digitizer pins
# and under the band. At the placement density of 0.50 the two units need
# about 100 um of the band, and 150 um leaves room for repair buffers.
set regs_region_height 150.0           ;# um, centred on the median of the pins

# PLACEMENT
# With the bands closed, all logic lies in the west band and the strip west
# of the average banks. The correction region reaches 80 um into the west
# band and is then about 60 % full, which leaves the rest of the west band
# to capture, the engines and the fit.
set variant_settings(place) {
  place_density 0.50
  correct_region_west_inset 80.0
}

# ROUTING
# At this density global routing leaves one to two hundred gcell edges one
# to four tracks over the adjusted capacity, each with raw tracks free, in
# the fit's and the correction unit's datapaths and by the average banks'
# pins. The placement trial routed about a hundred such edges with no
# violation, and release 3.2 about 160 after the tree's repair, so the
# targets allow 250.
# The ECO stage puts one small buffer in front of an early SRAM port gate
# for each 0.15 ns of the pin's lead beyond the window. In release 3.2 a
# first buffer gave 0.08 ns and each further one in a chain 0.16 to 0.21 ns.
set variant_settings(grt) {overflow_limit 250}
set variant_settings(route) {
  route_overflow_limit 250
  eco_scan_input_hold {0.25 sky130_fd_sc_hd__dlygate4sd2_1}
  eco_clock_pin_slew {0.55 sky130_fd_sc_hd__clkbuf_16}
  eco_early_port_clocks {0.30 sky130_fd_sc_hd__clkbuf_1 0.15}
  eco_design_slew_margin 30
}
