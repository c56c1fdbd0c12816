set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# ECO CELLS
# The cells that the ECO stage added, from its record, and the registers
# whose logic it replaced, from the plan.
proc read_section {path section} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set inside 0
  set names {}
  foreach line $lines {
    if {[string match "## *" $line]} {
      set inside [expr {$line eq "## $section"}]
      continue
    }
    if {$inside && [string trim $line] ne ""} {
      lappend names [lindex [split $line] 0]
    }
  }
  return $names
}

set groups [dict create edits {} repair {} registers {}]
foreach name [read_section $::env(ECO_RECORD) added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_image: added cell $name is not in the layout"
  }
  dict lappend groups [expr {[string match eco1_* $name] ? "edits" : "repair"}] $inst
}
set registers [dict create]
foreach name [read_section $::env(ECO_PLAN) registers] {
  dict set registers $name 0
}
foreach inst [$block getInsts] {
  set base [string map {\\ ""} [lindex [split [$inst getName] \$] 0]]
  if {[dict exists $registers $base]} {
    dict lappend groups registers $inst
    dict set registers $base 1
  }
}
dict for {name found} $registers {
  if {!$found} {
    error "eco_image: register $name is not in the layout"
  }
}
dict for {group insts} $groups {
  puts "eco_image: $group [llength $insts] cells"
}

# AREA
# The box around every highlighted cell, with a margin.
set margin 40.0
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
dict for {group insts} $groups {
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# PICTURE
proc draw_eco {} {
  global groups area
  set colours {edits {0 "#00ff00" "cells of the netlist edits"} repair {7 "#0000ff" "repair and hold cells"}
    registers {4 "#ff0000" "registers with new logic"}}
  dict for {group insts} $groups {
    lassign [dict get $colours $group] number colour text
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $number
    }
  }
  lassign $area ax0 ay0 ax1 ay1
  set x [expr {$ax0 + 10}]
  set y [expr {$ay1 - 10}]
  dict for {group insts} $groups {
    lassign [dict get $colours $group] number colour text
    gui::add_label $x $y "\u25a0" "top left" $colour 14
    gui::add_label [expr {$x + 16}] $y "$text  [llength $insts]" "top left" white 14
    set y [expr {$y - 18}]
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 1600 -area $area $::env(IMAGE_PNG)
}
gui::show draw_eco false
