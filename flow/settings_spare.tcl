# SPARE CELLS
# Release 1.2's routed block gains clusters of spare gates in free sites, so
# that a later fix costs metal masks only.
# The stage of the routed start, release 1.2's ECO unless the run names one.
set spare_start_stage eco1
if {[info exists ::env(SPARE_START)] && $::env(SPARE_START) ne ""} {
  set spare_start_stage $::env(SPARE_START)
}
set spare_stage spare
set spare_prefix spare_

# MIX OF ONE CLUSTER
# Cell and count. Inputs of NAND and AND gates are tied high and all others
# low, so a four-input gate also serves as a two- or three-input one.
set spare_mix {
  sky130_fd_sc_hd__inv_2         2
  sky130_fd_sc_hd__nand2_1       1
  sky130_fd_sc_hd__nand2_4       1
  sky130_fd_sc_hd__nor2_1        1
  sky130_fd_sc_hd__nor2_4        1
  sky130_fd_sc_hd__a21oi_1       1
  sky130_fd_sc_hd__o21ai_1       1
  sky130_fd_sc_hd__mux2_1        1
  sky130_fd_sc_hd__xor2_1        1
  sky130_fd_sc_hd__nand4_1       1
  sky130_fd_sc_hd__nor4_1        1
  sky130_fd_sc_hd__buf_8         1
  sky130_fd_sc_hd__dlygate4sd3_1 1
  sky130_fd_sc_hd__diode_2       2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_tie_high_patterns {*nand* *and*}

# GRID
# One cluster in each square of the grid that holds logic, at its centre, or
# at the logic cell nearest the centre where that lies in a macro's halo.
set spare_pitch 180.0                  ;# um
set spare_macro_halo 10.0              ;# um, the floorplan's macro keepout

# Beside each group of u_regs' registers stand extra sets of the mix, each
# with its own tie cell. The groups are found by gaps along x.
set spare_group_pattern u_regs.*
set spare_group_gap 300.0              ;# um
set spare_group_sets 2

# LIMITS OF THE PLAN
set spare_max_distance 150.0           ;# um from any logic cell to its nearest cluster
set spare_area_min_pct 2.0             ;# of the logic cell area
set spare_area_max_pct 4.0
set spare_displacement_limit 100.0     ;# um from a cluster's target to each of its cells, where rows are full
