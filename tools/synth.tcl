set out $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set libs $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The slow cells come first and set the units; the macros' typical views last.
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $libs/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $libs/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $libs/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Every register must be a flop with a scan twin, so the other kinds are
# barred along with the scan cells themselves, latches and delay cells.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
}

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top dcr {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock selects, gates and the DSPCLK OR stay as instantiated.
set_dont_touch [get_cells {*u_cell}]

synthesize -stages $out/stages

# RESULTS
write_netlist $out/dcr.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
