set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_pdn.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# STRAP ENDS
# The chip grid meets the block where its met4 and met5 straps reach the die
# edge. Each such end gets a feed point 1 um inside the edge, on the strap's
# centre line.
set inset [ord::microns_to_dbu 1.0]
set points [dict create]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met4 met5}} {
        continue
      }
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "met5"} {
        if {[$box xMin] <= [$die xMin]} {
          lappend found [list $layer [expr {[$die xMin] + $inset}] $middle_y]
        }
        if {[$box xMax] >= [$die xMax]} {
          lappend found [list $layer [expr {[$die xMax] - $inset}] $middle_y]
        }
      } else {
        if {[$box yMin] <= [$die yMin]} {
          lappend found [list $layer $middle_x [expr {[$die yMin] + $inset}]]
        }
        if {[$box yMax] >= [$die yMax]} {
          lappend found [list $layer $middle_x [expr {[$die yMax] - $inset}]]
        }
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 51 "$net_name has no met4 or met5 strap that reaches the die edge"
  }
  dict set points $net_name [lsort -unique $found]
}

# TOML
set out [open $::env(SOURCES_OUT) w]
puts $out "# Feed points of the static IR analysis at the strap ends on the die edge."
puts $out "# Written by scripts/power_sources.tcl from the routed block; make power-sources."
puts $out ""
puts $out "\[power\]"
dict for {net_name found} $points {
  set counts [dict create met4 0 met5 0]
  set entries {}
  foreach point $found {
    lassign $point layer x y
    dict incr counts $layer
    lappend entries [format "\[\"%s\", %.3f, %.3f\]" $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $out "sources.$net_name = \["
  foreach entry $entries {
    puts $out "  $entry,"
  }
  puts $out "\]"
  puts "power sources: $net_name [dict get $counts met4] met4 ends, [dict get $counts met5] met5 ends"
}
close $out
