# GLOBAL ROUTE
# The capacity adjustments of settings_grt.tcl hold back tracks for pin
# access, so a few tracks over the adjusted capacity still route. The
# detailed router's violations judge the result.
set congestion_iterations 100
set route_overflow_limit 10

# STRAP ENDS
set strap_pin_clearance 4.0            ;# um from an SRAM pin to the end of a met4 strap below or above it
set strap_pin_spacing 0.3              ;# um beside the pin that still counts as under it

# ANTENNAS
# The SRAM LEFs give no gate area, so their inputs are judged with the
# area below, from run-time copies of the LEFs.
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30                  ;# percent below the allowed ratios
set antenna_rounds 3
set sram_antenna_gate_area 0.06        ;# um2 on each SRAM input pin

# DETAILED ROUTE
set route_bottom_layer met1
set route_top_layer met4

# FILL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# EXTRACTION
# sky130A's rules from its Calibre decks: max RC at the slow corner, min at
# the fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
  ss_100C_1v60 $rules_dir/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rules_dir/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rules_dir/rules.openrcx.sky130A.min.calibre]

# Each corner's SPEF is extracted with its own rules and read into the
# scenes of that corner in every mode.
proc read_extracted_corners {spef_dir} {
  foreach corner $::corners {
    set cells [dict get $::corner_cells $corner]
    extract_parasitics -ext_model_file [dict get $::extraction_rules $cells]
    write_spef $spef_dir/$::design.$cells.spef
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner $spef_dir/$::design.$cells.spef
    }
  }
}

# ECO
set eco_setup_margin 0.05              ;# ns, on extracted parasitics
set eco_hold_margin 0.05               ;# ns
