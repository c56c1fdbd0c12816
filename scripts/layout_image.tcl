set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(IMAGE_DEF)

# CELLS
# Cells, macros and pins, without the wires and taps, which would hide the cells
# at this scale.
proc draw_cells {} {
  save_image -width 1200 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    $::env(IMAGE_PNG)
}

# ROUTED
# Signal and clock wires on met3 and met4 only, over the rows and their fill,
# with the macros in one colour. Cells are not drawn once a row is under a
# pixel high (below about 830 pixels of width here), so the picture is 900 wide.
proc draw_routed {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      gui::highlight_inst [$inst getName] 3
    }
  }

  foreach layer {li1 mcon met1 via met2 via2 via3 met5 via4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Layers/met3" color "#40c0ff"
  gui::set_display_controls "Layers/met4" color "#ffd040"
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # Legend under the die
  set die [$block getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set x 0
  foreach {text colour} {
    "SRAM macros" "#711070"
    "met3 wires"  "#40c0ff"
    "met4 wires"  "#ffd040"
    "cell rows"   "#808082"
  } {
    gui::add_label $x -40 "\u25a0" "top left" $colour 16
    gui::add_label [expr {$x + 70}] -40 $text "top left" white 16
    set x [expr {$x + $right / 4}]
  }

  save_image -width 900 -area [list -20 -160 [expr {$right + 20}] [expr {$top + 20}]] \
    $::env(IMAGE_PNG)
}

set style cells
if {[info exists ::env(IMAGE_STYLE)]} {
  set style $::env(IMAGE_STYLE)
}
if {$style eq "cells"} {
  draw_cells
} elseif {$style eq "routed"} {
  gui::show draw_routed false
} else {
  error "layout_image: IMAGE_STYLE must be cells or routed, not $style"
}
