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
set antenna_margin 50                  ;# percent below the allowed ratios; the router reads some nets 40 % lower than OpenROAD does
set antenna_rounds 3
set sram_antenna_gate_area 0.06        ;# um2 on each SRAM input pin

# The router's own antenna check passes some nets, most of them into SRAM
# pins, that OpenROAD's check_antennas fails by up to a fifth. OpenROAD's
# check therefore judges the routed block too, and each pin that it fails
# gets diodes beside it: one for every step of the allowed ratio that the
# pin is over, and one more.
set openroad_rounds 3

# The check reads the cells as the sign-off does, from the flow platform's
# LEFs, where the diode cell has no gate area. The kit's LEF gives it one,
# which lowers every ratio on a net with a diode.
set antenna_check_lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
set diode_ratio_step 150.0

# Pins that OpenROAD's check fails, as {net pin ratio allowed}, from the
# DEF written for it.
proc openroad_antenna_pins {folder} {
  set def $folder/antenna_check.def
  set report $folder/antenna_check.rpt
  write_def $def
  file delete $report
  set lefs [concat $::antenna_check_lefs [glob $::build_dir/final/sky130_sram_*.lef]]
  set ::env(ANTENNA_LEFS) $lefs
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_REPORT) $report
  exec openroad -no_splash -no_init -exit -threads 1 $::flow_dir/antenna_check.tcl > $folder/antenna_check.log 2>@1
  if {![file exists $report]} {
    utl::error FLW 35 "OpenROAD's antenna check wrote no report, see $folder/antenna_check.log"
  }
  set in [open $report]
  set lines [split [read $in] "\n"]
  close $in
  set found {}
  set net ""
  set pin ""
  set ratio ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {(?:Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> value]} {
      set ratio $value
      continue
    }
    if {[regexp {Required ratio:\s+([\d.]+).*\(VIOLATED\)} $line -> allowed]} {
      lappend found [list $net $pin $ratio $allowed]
    }
  }
  return $found
}

# Diodes beside each failing pin, on the pin's net. The legalizer then
# finds them a site.
proc add_antenna_diodes {failing round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set need [dict create]
  foreach item $failing {
    lassign $item net pin ratio allowed
    set count [expr {int(ceil(($ratio - $allowed) / $::diode_ratio_step)) + 1}]
    if {![dict exists $need $pin] || [lindex [dict get $need $pin] 1] < $count} {
      dict set need $pin [list $net $count]
    }
  }
  set added 0
  dict for {pin entry} $need {
    lassign $entry net_name count
    set net [$block findNet $net_name]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 36 "antenna pin $pin on $net_name is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set diode [odb::dbInst_create $block $master "antenna_diode_${round}_$added"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr added
    }
  }
  return $added
}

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

# VARIANT
apply_variant_settings route
