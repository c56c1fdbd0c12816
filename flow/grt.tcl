source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_grt.tcl
set_thread_count $threads
read_stage place
file mkdir $build_dir/grt

# CONSTRAINTS
# The SDC bounds the scan ports only once the chains exist, so the first
# session on the stitched database checks every mode against it. check_setup
# also lists endpoints that only a set_max_delay bounds, as on the scan
# inputs, so each one it lists is counted by its own slack.
set unmatched [read_timing_modes]
set unconstrained 0
set bounded 0
foreach mode $modes {
  set_mode $mode
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set listed 0
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $messages -> listed
  set names [regexp -all -inline -line {^  (\S+)$} $messages]
  if {[llength $names] != 2 * $listed} {
    utl::error FLW 7 "check_setup listed $listed endpoints in mode $mode, [expr {[llength $names] / 2}] of them read"
  }
  foreach {line name} $names {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    set slack [expr {$object eq "" ? "INF" : [get_property $object slack_max]}]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr bounded
    } else {
      incr unconstrained
    }
  }
}
set report [open $build_dir/grt/constraints.rpt w]
puts $report "unmatched_constraints $unmatched"
puts $report "unconstrained_endpoints $unconstrained"
puts $report "max_delay_endpoints $bounded"
close $report

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $build_dir/grt/congestion.rpt -allow_congestion -verbose} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} {
  error $error
}

# The summary table ends with the total over all layers.
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> resources demand usage horizontal vertical overflow]} {
  utl::error FLW 5 "global route summary not found"
}
set verdict [expr {$overflow <= $overflow_limit ? "met" : "missed"}]
set report [open $build_dir/grt/overflow.rpt w]
puts $report "usage $usage %"
puts $report "overflow $overflow (largest on one edge: horizontal $horizontal, vertical $vertical)"
puts $report "target $overflow_limit $verdict"
close $report
puts "global route: usage $usage %, overflow $overflow, target $overflow_limit $verdict"

# TIMING
estimate_parasitics -global_routing
report_mode_timing grt $setup_wns_limit
write_stage grt
