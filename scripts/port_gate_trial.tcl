source [file normalize [file join [file dirname [info script]] .. flow settings.tcl]]
set trial_dir $::env(TRIAL_DIR)
set gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_pins {clk0 clk1}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]

# Both layouts are compared on placement estimates, since the new nets have
# no wires. The routed wires go from the start as well.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "trial: wires taken off $unrouted nets"
write_def $trial_dir/baseline.def

# PORT GATES
# Each macro clock pin gets a gate on the input net of the leaf buffer that
# drives it. Where the buffer drove that pin alone, the gate takes its place
# and the buffer goes.
set master [[ord::get_db] findMaster $gate_master]
set report [open $trial_dir/gates.txt w]
set replaced 0
set beside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $clock_pins {
    set pin [$inst findITerm $pin_name]
    set leaf_net [$pin getNet]
    set driver {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 91 "[$inst getName]/$pin_name has no driving cell"
    }
    set driver_master [[$driver getMaster] getName]
    if {[$driver findITerm A] eq "NULL"} {
      utl::error FLW 92 "[$inst getName]/$pin_name is driven by $driver_master, which is no buffer"
    }
    set upper_net [[$driver findITerm A] getNet]
    set name "trial_gate_[string map {. _} [$inst getName]]_$pin_name"
    set gate [odb::dbInst_create $block $master $name]
    set loads [expr {[llength [$leaf_net getITerms]] - 1}]
    if {$loads == 1} {
      lassign [$driver getLocation] x y
      odb::dbInst_destroy $driver
      [$gate findITerm GCLK] connect $leaf_net
      incr replaced
      set action "takes the place of $driver_master"
    } else {
      set box [$pin getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set gate_net [odb::dbNet_create $block ${name}_clock]
      $gate_net setSigType CLOCK
      $pin disconnect
      $pin connect $gate_net
      [$gate findITerm GCLK] connect $gate_net
      incr beside
      set action "on the input of a leaf buffer that keeps [expr {$loads - 1}] other loads"
    }
    [$gate findITerm CLK] connect $upper_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts $report "[$inst getName]/$pin_name: gate $action, on [$upper_net getName]"
  }
}
close $report
puts "trial: $replaced gates in place of a leaf buffer, $beside beside a shared one"
write_def $trial_dir/trial.def
puts "trial: written $trial_dir/baseline.def and $trial_dir/trial.def"
