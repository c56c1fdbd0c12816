# DESIGN AND RUN
set design dcr
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set scan_enabled $::env(SCAN)

# PDK
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set macro_lefs [list \
  $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]

# The SRAM views are the run-time copies without the 0.04 ns slew limit.
set slow_libs $::env(LAYOUT_LIBS)

# TIMING MODES
set mode_sdc [dict create full $::env(SDC_FULL) half $::env(SDC_HALF)]
set modes [dict keys $mode_sdc]

# PLACEMENT PADDING
# conb_1 and and2_0 break npc.2 when they abut some neighbours (o21ai_0,
# buf_1 and others), so each keeps a site free on both sides.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# WIRE ESTIMATES
# Extracted, the routed wires carry about twice the capacitance that the
# LEF's layer values give (2.16 on signals and 2.03 on clocks at the max
# rules, 1.93 at the nominal ones, 1.74 and 1.64 at the min ones). The
# estimates scale the layers' capacitance by these factors, so that the tree
# and the repairs see the delays that extraction will find.
set wire_cap_scale [dict create ss_100C_1v60 2.1 tt_025C_1v80 1.9 ff_n40C_1v95 1.7]
set estimate_layers {met1 met2 met3 met4 met5}

proc set_estimate_rc {scene cells} {
  set scale [dict get $::wire_cap_scale $cells]
  foreach name $::estimate_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set width [expr {[ord::dbu_to_microns [$layer getWidth]]}]
    set capacitance [expr {$scale * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set_layer_rc -layer $name -capacitance $capacitance -resistance $resistance -corner $scene
  }
  set_wire_rc -signal -layers {met2 met3} -corner $scene
  set_wire_rc -clock -layers {met3 met4} -corner $scene
}

proc read_stage {stage} {
  read_db $::build_dir/$stage/$::design.odb
}

proc write_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# The messages of read_sdc are kept, so that a constraint which matches
# nothing is counted in the stage report instead of scrolling past.
proc read_timing_modes {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  set unmatched 0
  dict for {mode sdc} $::mode_sdc {
    utl::redirectStringBegin
    set failed [catch {read_sdc -mode $mode $sdc} error]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
      error $error
    }
    incr unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $messages]
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    set_estimate_rc ${mode}_slow ss_100C_1v60
  }
  return $unmatched
}

proc report_mode_timing {stage wns_limit} {
  set report [open $::build_dir/$stage/timing.rpt w]
  foreach mode $::modes {
    set scene [sta::find_scene ${mode}_slow]
    set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set verdict [expr {$worst >= $wns_limit ? "met" : "missed"}]
    set line [format "%-5s setup worst slack %8.3f ns  wns %8.3f ns  tns %10.2f ns  target %.2f %s" \
      $mode $worst [expr {min(0.0, $worst)}] $tns $wns_limit $verdict]
    puts $line
    puts $report $line
  }
  close $report
  foreach mode $::modes {
    report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 -format end \
      > $::build_dir/$stage/paths_$mode.rpt
    report_checks -scenes ${mode}_slow -path_delay max -fields {slew cap fanout} \
      >> $::build_dir/$stage/paths_$mode.rpt
  }
}

# The scan procedures come from flow/scan_swap.tcl and flow/scan_stitch.tcl.
# Without them a stage stops, unless the run was started with SCAN=0.
proc scan_scripts_ready {} {
  if {!$::scan_enabled} {
    puts "scan: skipped, SCAN=0"
    return 0
  }
  foreach script {scan_swap.tcl scan_stitch.tcl} {
    if {[file exists $::flow_dir/$script]} {
      uplevel #0 [list source $::flow_dir/$script]
    }
  }
  if {[info commands dcr_scan_swap] eq "" || [info commands dcr_scan_stitch] eq ""} {
    utl::error FLW 2 "scan scripts missing: flow/scan_swap.tcl and flow/scan_stitch.tcl must define dcr_scan_swap and dcr_scan_stitch"
  }
  return 1
}

# FLOW VARIANT
# A later base of the block adds its own settings, which the stages read
# only where they are defined. A variant that changes a stage's settings
# lists them in variant_settings(<stage>), and that stage's settings file
# applies them after its own.
proc apply_variant_settings {part} {
  if {[info exists ::variant_settings($part)]} {
    foreach {name value} $::variant_settings($part) {
      set ::$name $value
    }
  }
}
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $flow_dir/settings_$::env(FLOW_VARIANT).tcl
}
