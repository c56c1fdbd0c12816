set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_cts.tcl
source $flow/settings_route.tcl
set_thread_count $threads
set corner $::env(LIBERTY_CORNER)
set side $::env(LIBERTY_SIDE)
set out_dir $::env(LIBERTY_OUT)
file mkdir $out_dir

# A difference up to the hold uncertainty of the constraints is covered by
# the uncertainty that the chip applies to the same ports.
set port_timing_margin 0.05            ;# ns

# Clocks of the constraints by the port that they come from
set clock_ports {SMPCLK smpclk DIV2 smpclk DSPCLK smpclk PCLK pclk SCANCLK scanclk}

proc clock_port {clock} {
  if {![dict exists $::clock_ports $clock]} {
    utl::error FLW 60 "clock $clock has no port in the check's list"
  }
  return [dict get $::clock_ports $clock]
}

proc edge_name {symbol} {
  return [dict get {^ rise v fall} $symbol]
}

# {clock edge rf early late ...} at a pin, in ns from the clock edge. A line
# that does not read is an error.
proc pin_arrivals {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      utl::error FLW 61 "unread arrival line at [get_full_name $pin]: $line"
    }
    set waveform [[get_clocks $clock] waveform]
    set edge_time [expr {[lindex $waveform [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
    foreach rf {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found $clock [edge_name $edge] $rf [expr {$early - $edge_time}] [expr {$late - $edge_time}]
      }
    }
  }
  return $found
}

proc keep_worst {rows_name key value larger} {
  upvar $rows_name rows
  if {![dict exists $rows $key]} {
    dict set rows $key $value
  } elseif {$larger ? $value > [dict get $rows $key] : $value < [dict get $rows $key]} {
    dict set rows $key $value
  }
}

# PORT TIMING
# Setup and hold that each input asks at a clock port, and the delays from a
# clock port to each output, both as Liberty defines them. Every input gets
# a zero delay against one port clock at a time, and a path counts only where
# it is captured in that clock's own family.
proc port_timing {scene} {
  set rows {}
  foreach port [all_outputs] {
    foreach {clock edge rf early late} [pin_arrivals $scene $port] {
      set from [clock_port $clock]
      keep_worst rows [list late [get_full_name $port] $from $edge $rf] $late 1
      keep_worst rows [list early [get_full_name $port] $from $edge $rf] $early 0
    }
  }

  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    set from [clock_port $name]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach {delay check} {max setup min hold} {
          set ends [find_timing_paths -${rf}_from $port -path_delay $delay -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1]
          foreach end $ends {
            # A bound of set_max_delay that ends on no clocked check gives no arc.
            if {[get_property $end endpoint_clock] eq ""} {
              if {![$end is_path_delay]} {
                utl::error FLW 72 "a path from [get_full_name $port] ends at [get_full_name [get_property $end endpoint]] on no clock"
              }
              continue
            }
            if {[get_name [get_property $end startpoint_clock]] ne $name
                || [clock_port [get_name [get_property $end endpoint_clock]]] ne $from} {
              continue
            }
            # A bound of set_max_delay -ignore_clock_latency counts here as a
            # check at its register's clock pin, as the model takes it.
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set data [expr {[$end data_arrival_time] * 1e9 - $start}]
            set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            if {$check eq "setup"} {
              set value [expr {$data - $latency + $margin}]
            } else {
              set value [expr {$latency - $data + $margin}]
            }
            set edge [edge_name [[$end target_clk_edge] transition]]
            keep_worst rows [list $check [get_full_name $port] $from $edge $rf] $value 1
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  return $rows
}

set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_lib]} {
  utl::error FLW 62 "no library $cell_lib for corner $corner"
}

# FLAT TIMING
# The block in every mode, with this corner's extracted parasitics and the
# constraints without their port delays, which the probes replace.
if {$side eq "flat"} {
  read_db $::env(LIBERTY_FINAL)/$design.odb
  set libs [concat [list $cell_lib] [lsearch -all -inline $slow_libs *sky130_sram_*]]
  foreach lib $libs {
    read_liberty $lib
  }
  set spef $::env(LIBERTY_SPEF)

  set probe_sdc $out_dir/probe_sdc
  file mkdir $probe_sdc
  set in [open [file join [file dirname [dict get $mode_sdc full]] dcr.sdc]]
  set lines [split [read $in] "\n"]
  close $in
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\s}]
  if {[llength $kept] == [llength $lines]} {
    utl::error FLW 63 "no port delay found in the constraints"
  }
  set out [open $probe_sdc/dcr.sdc w]
  puts -nonewline $out [join $kept "\n"]
  close $out

  set clock_tree_built 1
  set table [open $out_dir/flat_$corner.tsv w]
  foreach mode $modes {
    file copy -force [dict get $mode_sdc $mode] $probe_sdc/[file tail [dict get $mode_sdc $mode]]
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs
    read_sdc -mode $mode $probe_sdc/[file tail [dict get $mode_sdc $mode]]
    set_propagated_clock [all_clocks]
    read_spef -corner $mode $spef
    foreach clock [all_clocks] {
      if {![$clock is_generated]} {
        puts $table [join [list clock $mode [get_name $clock] [clock_port [get_name $clock]] \
          [format %.4f [get_property $clock period]]] "\t"]
      }
    }
    set rows [port_timing $mode]
    dict for {key value} $rows {
      puts $table [join [concat [list timing $mode] $key [format %.5f $value]] "\t"]
    }
    puts "flat $mode $corner: [dict size $rows] port timings"
  }
  close $table
  exit
}

if {$side ne "liberty"} {
  utl::error FLW 64 "LIBERTY_SIDE must be flat or liberty, not $side"
}

# LIBERTY
# The model stands as the one instance of a wrapper with the block's ports,
# under the clocks and the drivers and loads that the constraints give.
set check_modes $::env(LIBERTY_MODES)
set model_lib $::env(LIBERTY_LIB)
set failures 0
proc verdict {ok line} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $line"
  if {!$ok} {
    incr ::failures
  }
}

read_lef $tech_lef
read_lef $::env(LIBERTY_LEF)
read_liberty $cell_lib
read_liberty $model_lib

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 65 "the abstract LEF has no macro $design"
}
set buses {}
set singles {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} [$mterm getName] -> bus bit]} {
    dict lappend buses $bus [list $bit $direction]
  } else {
    lappend singles [list [$mterm getName] $direction]
  }
}
set declarations {}
set connections {}
foreach item $singles {
  lassign $item name direction
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
dict for {bus bits} $buses {
  set indices [lmap bit $bits {lindex $bit 0}]
  set high [tcl::mathfunc::max {*}$indices]
  set low [tcl::mathfunc::min {*}$indices]
  if {$high - $low + 1 != [llength $indices]} {
    utl::error FLW 66 "bus $bus of the abstract has gaps"
  }
  lappend declarations "  [lindex $bits 0 1] \[$high:$low\] $bus;"
  lappend connections "    .$bus\($bus\)"
}
set names [concat [lmap item $singles {lindex $item 0}] [dict keys $buses]]
set wrapper $out_dir/[file rootname [file tail $model_lib]]_chip.v
set out [open $wrapper w]
puts $out "module ${design}_chip ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  $design u_$design ("
puts $out [join $connections ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_chip
if {[get_lib_cells -quiet */$design] eq ""} {
  utl::error FLW 67 "$model_lib gives no cell $design"
}

# FLAT TABLE
set flat_file $::env(LIBERTY_FLAT)
set in [open $flat_file]
set flat {}
set periods {}
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "clock" && [llength $fields] == 5 && [string is double -strict [lindex $fields 4]]} {
    lassign $fields - mode name port period
    if {$mode in $check_modes} {
      if {[dict exists $periods $name] && [lindex [dict get $periods $name] 1] != $period} {
        utl::error FLW 68 "clock $name has other periods in the modes $check_modes"
      }
      dict set periods $name [list $port $period]
    }
  } elseif {[lindex $fields 0] eq "timing" && [llength $fields] == 8 && [string is double -strict [lindex $fields 7]]} {
    lassign $fields - mode kind port from edge rf value
    if {$mode in $check_modes} {
      dict set flat $mode [list $kind $port $from $edge $rf] $value
    }
  } else {
    utl::error FLW 69 "$flat_file line $number does not read: $line"
  }
}
close $in
foreach mode $check_modes {
  if {![dict exists $flat $mode]} {
    utl::error FLW 70 "$flat_file holds no port timing of mode $mode"
  }
}

set_mode chip
define_scene chip -mode chip -liberty [list $cell_lib $model_lib]
dict for {name clock} $periods {
  lassign $clock port period
  create_clock -name $name -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# The drivers, loads and whole-design derates of the constraints, line for
# line. The model holds the block's derates in its checks but not in its
# delays, so the chip derates the model's delays as the block's own.
set in [open [file join [file dirname [dict get $mode_sdc full]] dcr.sdc]]
set environment [lsearch -all -inline -regexp [split [read $in] "\n"] \
  {^\s*(set_driving_cell|set_load|set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$)}]
close $in
foreach command {set_driving_cell set_load "set_timing_derate -early" "set_timing_derate -late"} {
  if {![llength [lsearch -all -regexp $environment "^\\s*$command"]]} {
    utl::error FLW 71 "the constraints give no $command line for the ports"
  }
}
foreach line $environment {
  eval $line
}

set model [port_timing chip]
puts "liberty [file tail $model_lib]: [dict size $model] port timings"

# COMPARISON
set library [file rootname [file tail $model_lib]]
set table [open $out_dir/compare_$library.tsv w]
puts $table [join {mode kind port clock_port clock_edge data_edge flat_ns liberty_ns difference_ns verdict} "\t"]
foreach mode $check_modes {
  set rows [dict get $flat $mode]
  set keys [lsort -unique [concat [dict keys $rows] [dict keys $model]]]
  set worst 0.0
  set worst_key ""
  set missing 0
  set extra 0
  set over 0
  foreach key $keys {
    if {![dict exists $model $key]} {
      set flat_value [format %.4f [dict get $rows $key]]
      puts $table [join [concat $mode $key $flat_value - - missing] "\t"]
      incr missing
      continue
    }
    if {![dict exists $rows $key]} {
      puts $table [join [concat $mode $key - [format %.4f [dict get $model $key]] - extra] "\t"]
      incr extra
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $rows $key]}]
    set ok [expr {abs($difference) <= $port_timing_margin}]
    if {!$ok} {
      incr over
    }
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    puts $table [join [concat $mode $key [format %.4f [dict get $rows $key]] \
      [format %.4f [dict get $model $key]] [format %+.4f $difference] [expr {$ok ? "ok" : "over"}]] "\t"]
  }
  set compared [expr {[llength $keys] - $missing - $extra}]
  verdict [expr {$compared > 0 && !$missing && !$extra && !$over}] \
    [format "%s %s against %s: %d port timings, worst difference %+.4f ns at %s, %d over %.3f ns, %d missing arcs, %d arcs without flat path" \
      $mode $corner [file tail $model_lib] $compared $worst [join $worst_key " "] $over $port_timing_margin $missing $extra]
}
close $table

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
