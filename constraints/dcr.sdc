# MODE
set mode full
if {[info exists ::env(DCR_MODE)]} {
  set mode $::env(DCR_MODE)
}
if {[info exists ::DCR_MODE]} {
  set mode $::DCR_MODE
}
if {$mode ni {full half shift capture}} {
  error "DCR_MODE must be full, half, shift or capture, not '$mode'"
}

set scan_free 0
if {[info exists ::env(DCR_SCAN_FREE)]} {
  set scan_free $::env(DCR_SCAN_FREE)
}
if {[info exists ::DCR_SCAN_FREE]} {
  set scan_free $::DCR_SCAN_FREE
}

set gate_full [get_pins u_clkgen.u_gate_full.u_cell/GATE]
set gate_half [get_pins u_clkgen.u_gate_half.u_cell/GATE]
set half_gclk [get_pins u_clkgen.u_gate_half.u_cell/GCLK]
set dsp_root  [get_pins u_clkgen.u_dsp_mux.u_cell/X]

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name SCANCLK -period 40.0 [get_ports scanclk]
} else {
  create_clock -name SMPCLK -period 12.5 [get_ports smpclk]
  create_clock -name PCLK -period 20.0 [get_ports pclk]

  # The half-rate gate passes one whole SMPCLK pulse in every two cycles.
  create_generated_clock -name DIV2 -source [get_ports smpclk] -edges {1 2 5} $half_gclk

  # DSPCLK comes through the OR from the gate that the mode opens. It follows
  # that gate combinationally, so its latency is never traced through the
  # enable registers.
  if {$mode in {full capture}} {
    create_generated_clock -name DSPCLK -source [get_ports smpclk] -master_clock SMPCLK \
      -divide_by 1 -combinational $dsp_root
  } else {
    create_generated_clock -name DSPCLK -source $half_gclk -master_clock DIV2 \
      -divide_by 1 -combinational $dsp_root
  }
}

# CASE ANALYSIS
if {$mode eq "shift"} {
  # Shift mode: the scan selects pass SCANCLK and both gates are forced open.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # In test mode every domain takes its reset straight from the pins, which
  # the tester holds inactive while it shifts.
  set_case_analysis 1 [get_ports smp_rst_n]
  set_case_analysis 1 [get_ports presetn]
} elseif {$mode eq "capture"} {
  # Scan capture: test_mode forces the full-rate gate open, so DSPCLK is
  # SMPCLK, and the scan selects pass smpclk and pclk while scan_en is low.
  # The tester holds both reset pins inactive, as it does in shift.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports smp_rst_n]
  set_case_analysis 1 [get_ports presetn]
  set_case_analysis 0 $gate_half
} else {
  # Functional modes: the scan selects pass smpclk and pclk.
  set_case_analysis 0 [get_ports test_mode]

  # scan_en is low in both functional modes. A layout run may set
  # DCR_SCAN_FREE to 1 to leave scan_en free, so that the shift paths get
  # their hold repair along with the functional ones.
  if {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
  }

  if {$mode eq "full"} {
    # Full rate: the half-rate gate stays closed.
    set_case_analysis 0 $gate_half
  } else {
    # Half rate: the full-rate gate stays closed.
    set_case_analysis 0 $gate_full
  }
}

# UNCERTAINTY AND DERATES
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 1.2 [get_clocks SCANCLK]
  set_clock_uncertainty -hold 0.05 [get_clocks SCANCLK]
} else {
  set_clock_uncertainty -setup 0.375 [get_clocks SMPCLK]
  set_clock_uncertainty -setup 0.75 [get_clocks DIV2]
  set_clock_uncertainty -setup 0.6 [get_clocks PCLK]
  if {$mode in {full capture}} {
    set_clock_uncertainty -setup 0.375 [get_clocks DSPCLK]
  } else {
    set_clock_uncertainty -setup 0.75 [get_clocks DSPCLK]
  }
  set_clock_uncertainty -hold 0.05 [get_clocks {SMPCLK DIV2 DSPCLK PCLK}]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets.
# The layout reads copies of the views without that limit, and those pins
# are held to this one.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

if {$mode eq "shift"} {
  # PORTS IN SHIFT MODE
  set scan_outside [at_mean_arrival SCANCLK]
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
  set_input_delay {*}$scan_outside -max 10.0 $shift_inputs
  set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
  set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
} else {
  # DIGITIZER
  # smpclk is forwarded with the data, so the window counts from the pin.
  set digitizer [get_ports {dig_data[*] dig_valid}]
  set_input_delay -clock SMPCLK -min 1.2 $digitizer
  set_input_delay -clock SMPCLK -max 5.6 $digitizer

  # RESULTS
  set smp_outside [at_mean_arrival SMPCLK]
  set results [get_ports {res_data[*] res_valid}]
  set_output_delay {*}$smp_outside -min 0.0 $results
  set_output_delay {*}$smp_outside -max 5.0 $results
  set_input_delay {*}$smp_outside -min 0.0 [get_ports res_ready]
  set_input_delay {*}$smp_outside -max 5.0 [get_ports res_ready]

  # APB
  set p_outside [at_mean_arrival PCLK]
  set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
  set apb_outputs [get_ports {prdata[*] pready pslverr}]
  set_input_delay {*}$p_outside -min 0.0 $apb_inputs
  set_input_delay {*}$p_outside -max 10.0 $apb_inputs
  set_output_delay {*}$p_outside -min 0.0 $apb_outputs
  set_output_delay {*}$p_outside -max 10.0 $apb_outputs

  # SCAN PORTS
  # The tester uses the chains only in shift mode. Once they are stitched,
  # their ends are bounded here like asynchronous ports.
  set chain_start [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]
  if {[llength $chain_start]} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
  }

  # CROSSINGS AND RESETS
  # PCLK is asynchronous to SMPCLK and DSPCLK. A crossing either goes through
  # a two-flop synchronizer or is held by the handshake, and the bound keeps
  # each payload ahead of the request that announces it.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks SMPCLK]
  set_false_path -hold -from [get_clocks PCLK] -to [get_clocks SMPCLK]
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {SMPCLK DSPCLK}] -to [get_clocks PCLK]
  set_false_path -hold -from [get_clocks {SMPCLK DSPCLK}] -to [get_clocks PCLK]

  # The reset pins assert asynchronously and reach only the reset
  # synchronizers, which release them on the clock, so their delay is bounded
  # and not timed. In capture they are held.
  if {$mode ne "capture"} {
    set reset_pins [get_ports {smp_rst_n presetn}]
    set_max_delay 10.0 -ignore_clock_latency -from $reset_pins
    set_false_path -hold -from $reset_pins
  }
}
