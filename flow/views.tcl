source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_route.tcl
set_thread_count $threads
set part $::env(VIEW_PART)
# The released block by default, or the final database of another level.
set final_dir $build_dir/final
set views $build_dir/views
if {[info exists ::env(VIEW_FINAL)]} {
  set final_dir $::env(VIEW_FINAL)
  set views $::env(VIEW_DIR)
}
file mkdir $views
read_db $final_dir/$design.odb

# ABSTRACT AND NETLISTS
if {$part eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pwr.v
  close [open $views/$design.lef.done w]
  exit
}

# CORNER
# One corner in the session, so that the view holds no delay of another.
if {![dict exists $extraction_rules $part]} {
  utl::error FLW 51 "VIEW_PART must be abstract or one of [dict keys $extraction_rules], not $part"
}
set libs [concat [list $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$part.lib] \
  [lsearch -all -inline $slow_libs *sky130_sram_*]]
foreach lib $libs {
  read_liberty $lib
}

extract_parasitics -ext_model_file [dict get $extraction_rules $part]
write_spef $views/$design.$part.spef

# TIMING MODEL
# The model is written from a copy of the full mode's constraints without
# set_driving_cell, which would otherwise count the driver of the clock port
# into every arc.
set model_sdc $views/model_sdc
file mkdir $model_sdc
set in [open [file join [file dirname [dict get $mode_sdc full]] dcr.sdc]]
set lines [split [read $in] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 52 "no set_driving_cell line found in the constraints"
}
set out [open $model_sdc/dcr.sdc w]
puts $out "# constraints/dcr.sdc without set_driving_cell, written by flow/views.tcl for the timing models"
puts -nonewline $out [join $kept "\n"]
close $out
foreach mode {full shift} {
  file copy -force [dict get $mode_sdc $mode] $model_sdc/[file tail [dict get $mode_sdc $mode]]
}

# The chip times both rate modes with the full mode's model. Shift mode has
# a model of its own, since only it clocks the chains from scanclk.
set clock_tree_built 1
foreach {mode name} [list full ${design}_$part shift ${design}_shift_$part] {
  set_mode model_$mode
  define_scene model_$mode -mode model_$mode -liberty $libs
  read_sdc -mode model_$mode $model_sdc/[file tail [dict get $mode_sdc $mode]]
  set_propagated_clock [all_clocks]
  read_spef -corner model_$mode $views/$design.$part.spef
  write_timing_model -scene model_$mode -library_name $name -cell_name $design $views/$name.lib.part
}

# CONSTRAINTS
# Each mode's constraints as the flow reads them, port delays against this
# layout's clock arrivals at the slow corner.
if {$part eq [dict get $corner_cells slow]} {
  foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs
    read_sdc -mode $mode [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    read_spef -corner $mode $views/$design.$part.spef
    write_sdc -mode $mode $views/${design}_$mode.sdc
  }
}
# The models take their names only now, the full mode's last, since make
# judges the corner by it: a session stopped part way leaves no model that
# looks new beside an old one.
foreach name [list ${design}_shift_$part ${design}_$part] {
  file rename -force $views/$name.lib.part $views/$name.lib
}
close [open $views/${design}_$part.lib.done w]
