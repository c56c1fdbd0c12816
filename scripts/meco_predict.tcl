# Prediction of the metal-only patch before it is routed: the patch is
# applied to the spare level's database, and each net that it makes or
# touches is judged on placement parasitics at the slow and fast corners.
source [file join $::env(FLOW_DIR) settings.tcl]
source $flow_dir/settings_cts.tcl
source $flow_dir/settings_grt.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/settings_meco1.tcl
source $flow_dir/meco_edits.tcl
set_thread_count $threads
read_stage $meco_start_stage
set clock_tree_built 1
read_corner_modes $modes
source $::env(MECO_PATCH)
estimate_parasitics -placement

set out [open $::env(PREDICT_OUT) w]
puts $out "## nets (slow corner, placement parasitics)"
puts $out [format "%-34s %6s %9s %9s %9s" net fanout bbox_um cap_pf slew_ns]
set block [ord::get_db_block]
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron])}]
  set sta_net [get_nets $name]
  set pins [get_pins -quiet -of_objects $sta_net]
  set driver {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  set slew nan
  if {[llength $driver]} {
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?:e-?[0-9]+)?} [get_property $driver slew_max]]]
  }
  with_output_to_variable text {
    report_net -digits 4 $name
  }
  set cap nan
  if {[regexp {Total capacitance:\s+(\S+)} $text -> range]} {
    set cap [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?:e-?[0-9]+)?} $range]]
  }
  puts $out [format "%-34s %6d %9.1f %9.4f %9.3f" $name [expr {[llength $pins] - 1}] $length $cap $slew]
}
puts $out ""
puts $out "## slack at the changed registers"
foreach pin [split [string trim $::env(PREDICT_PINS)]] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  puts $out "$pin setup $setup ns, hold $hold ns (worst of every mode and corner)"
}
close $out
puts "meco_predict: written $::env(PREDICT_OUT)"
