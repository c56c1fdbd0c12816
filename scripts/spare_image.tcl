set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# GROUPS
# Grid clusters, the extra sets beside u_regs' register groups, spares that
# a metal-only change uses (their output is on a net), and u_regs' registers.
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set groups [dict create grid {} sets {} used {} registers {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${prefix}* $name]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match ${prefix}* [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {$used} {
      dict lappend groups used $inst
    } elseif {[string match ${prefix}g* $name]} {
      dict lappend groups sets $inst
    } else {
      dict lappend groups grid $inst
    }
  } elseif {[string match u_regs.* $name] && [[$inst getMaster] isSequential]} {
    dict lappend groups registers $inst
  }
}
dict for {group insts} $groups {
  puts "spare_image: $group [llength $insts] cells"
}
if {![llength [dict get $groups grid]]} {
  error "spare_image: no spare cell in the layout"
}

# PICTURE
proc draw_spares {} {
  global groups block
  set colours {grid {0 "#00ff00" "spare cells of the grid"} sets {7 "#0000ff" "spare sets beside u_regs"}
    used {1 "#ffff00" "spare cells in use, with their nets"} registers {4 "#ff0000" "u_regs registers"}}
  dict for {group insts} $groups {
    lassign [dict get $colours $group] number colour text
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $number
    }
  }
  set die [$block getDieArea]
  set x [expr {[ord::dbu_to_microns [$die xMin]] + 20}]
  set y [expr {[ord::dbu_to_microns [$die yMax]] - 20}]
  set step 40
  set size 14
  if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) eq "used"} {
    set box [[lindex [dict get $groups used] 0] getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]] - 55}]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 55}]
    set step 6
  }
  dict for {group insts} $groups {
    lassign [dict get $colours $group] number colour text
    gui::add_label $x $y "\u25a0" "top left" $colour $size
    gui::add_label [expr {$x + $step * 0.75}] $y "$text  [llength $insts]" "top left" white $size
    set y [expr {$y - $step}]
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  # The used spares' surroundings, with the nets on their pins, or the
  # whole block.
  if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) eq "used" && [llength [dict get $groups used]]} {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [dict get $groups used] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
      set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
      set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
      set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          gui::highlight_net [$net getName] 1
        }
      }
    }
    set margin 60.0
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    save_image -width 1600 -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $::env(IMAGE_PNG)
  } else {
    gui::set_display_controls "Nets/*" visible false
    save_image -width 1600 $::env(IMAGE_PNG)
  }
}
gui::show draw_spares false
