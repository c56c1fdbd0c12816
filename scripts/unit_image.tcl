set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(IMAGE_DEF)

# UNITS AND COLOURS
# Highlight group of each unit, and the colour that group is drawn in.
set units {
  u_capture          0  #00ff00
  u_gearbox          10 #bfff00
  u_fft.u_engine_m   2  #00ffff
  u_fft.u_engine_r   7  #0000ff
  u_fft              5  #008000
  u_correct          4  #ff0000
  u_fit              8  #ffa500
  u_seq              3  #ff00ff
  u_results          13 #8b4513
  u_regs             12 #ffbfcc
  u_apb              1  #ffff00
  u_clkgen           6  #800080
}

# SEED FROM REGISTER NAMES
# The netlist is flat, and only registers and instantiated cells keep their
# hierarchical names. The other logic cells are given the unit of most of
# their neighbours below, so the colours of the logic are an inference.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  if {[string match clkbuf_* $name]} {
    continue
  }
  lappend cells $inst
  foreach {unit group colour} $units {
    if {[string match $unit.* $name]} {
      set unit_of($inst) $unit
      break
    }
  }
}

foreach {unit group colour} $units {
  set seeds($unit) 0
}
foreach inst [array names unit_of] {
  incr seeds($unit_of($inst))
}
foreach {unit group colour} $units {
  if {$seeds($unit) == 0} {
    error "unit_image: no instance is named $unit.*"
  }
}

# RESET AND SCAN ENABLE TREES
# Buffers and inverters that drive only reset, set and scan pins, directly or
# through other such cells, belong to no unit and are taken out.
set control_pins {RESET_B SET_B SCD SCE}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $cells {
    if {[info exists tree($inst)] || [info exists unit_of($inst)]
        || ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set only_control 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [lsearch -exact $control_pins [[$load getMTerm] getName]] < 0
            && ![info exists tree([$load getInst])]} {
          set only_control 0
        }
      }
    }
    if {$only_control} {
      set tree($inst) 1
      set changed 1
    }
  }
}

# NEIGHBOURS
# Clock nets are skipped by their type or fanout, and scan pins because the
# chains cross from unit to unit.
set max_pins 40
foreach inst $cells {
  if {![info exists tree($inst)]} {
    set neighbours($inst) {}
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $max_pins} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[info exists neighbours($inst)] && [lsearch -exact $control_pins $pin] < 0} {
      lappend members $inst
    }
  }
  foreach inst $members {
    foreach other $members {
      if {$other ne $inst} {
        lappend neighbours($inst) $other
      }
    }
  }
}

# SPREAD BY MAJORITY
# Every round labels the cells next to labelled ones at once, so each unit
# grows from its own registers at the same pace.
set pending {}
foreach inst [array names neighbours] {
  if {![info exists unit_of($inst)]} {
    lappend pending $inst
  }
}
set rounds 0
while {[llength $pending] > 0} {
  set waiting {}
  array unset found
  foreach inst $pending {
    array unset votes
    foreach other $neighbours($inst) {
      if {[info exists unit_of($other)]} {
        incr votes($unit_of($other))
      }
    }
    set best ""
    set best_votes 0
    foreach {unit count} [array get votes] {
      if {$count > $best_votes || ($count == $best_votes && [string compare $unit $best] < 0)} {
        set best $unit
        set best_votes $count
      }
    }
    if {$best eq ""} {
      lappend waiting $inst
    } else {
      set found($inst) $best
    }
  }
  if {[array size found] == 0} {
    break
  }
  array set unit_of [array get found]
  set pending $waiting
  incr rounds
}
puts "unit_image: [llength $cells] cells, [array size tree] in reset and scan enable trees"
puts "unit_image: $rounds rounds, [llength $pending] cells not reached"

# PICTURE
proc draw_units {} {
  global units unit_of block cells
  foreach {unit group colour} $units {
    set group_of($unit) $group
    set count($unit) 0
  }
  foreach inst [array names unit_of] {
    gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
    incr count($unit_of($inst))
  }
  set others [expr {[llength $cells] - [array size unit_of]}]

  # Legend to the right of the die
  set die [$block getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set x [expr {$right + 60}]
  set y [expr {$top - 40}]
  gui::add_label $x $y "Cells by unit" "top left" white 18
  lappend units "no unit" - #808082
  set count(no\ unit) $others
  foreach {unit group colour} $units {
    set y [expr {$y - 80}]
    puts [format "unit_image: %-18s %6d cells" $unit $count($unit)]
    gui::add_label $x $y "\u25a0" "top left" $colour 18
    gui::add_label [expr {$x + 60}] $y "$unit  $count($unit)" "top left" white 18
  }
  gui::add_label $x [expr {$y - 100}] "Registers by name, other cells" "top left" gray 14
  gui::add_label $x [expr {$y - 150}] "by the units of their neighbours" "top left" gray 14

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 1300 -area [list 0 0 [expr {$right + 900}] $top] $::env(IMAGE_PNG)
}
gui::show draw_units false
