set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_floorplan.tcl
source $flow/pins.tcl
set stage $::env(CHECK_STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
  if {$ok eq "skip"} {
    puts "NOT CHECKED $name: $detail"
    incr ::failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set epsilon 0.001

# OUTLINE
set aspect [expr {$core_height / $core_width}]
verdict outline [expr {abs($aspect - $core_aspect) <= 0.01}] \
  [format "core %.2f x %.2f um, height over width %.3f (target %.2f)" $core_width $core_height $aspect $core_aspect]

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$placed_area / ($core_width * $core_height)}]
set detail [format "%.2f %% of the core (target %.1f +- %.1f %%)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $detail
} else {
  puts "INFO utilization: $detail, judged at the floorplan"
}

# MACROS
set macro_boxes [dict create]
set port0_sides [dict create]
set macro_insts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [string trimleft [$inst getName] \\] {./}] 0]
  if {![dict exists $macro_orientation $wrapper] || [dict exists $macro_insts $wrapper]} {
    verdict "macro [$inst getName]" 0 "not one of the planned macros, or a second instance"
    continue
  }
  dict set macro_insts $wrapper $inst
  dict set macro_boxes $wrapper [box_um [$inst getBBox]]
}
dict for {wrapper orientation} $macro_orientation {
  if {![dict exists $macro_insts $wrapper]} {
    verdict "macro $wrapper" 0 "missing"
    continue
  }
  set inst [dict get $macro_insts $wrapper]
  lassign [dict get $macro_boxes $wrapper] lx ly ux uy
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$x % 5 != 0 || $y % 5 != 0} {
    lappend problems "origin off the 5 nm grid"
  }
  if {$lx < $core_lx - $epsilon || $ly < $core_ly - $epsilon || $ux > $core_ux + $epsilon || $uy > $core_uy + $epsilon} {
    lappend problems "outside the core"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], planned $orientation"
  }
  # Port 0 data pins must lie on the edge that faces the logic.
  set din_y {}
  foreach iterm [$inst getITerms] {
    if {[string match {din0*} [[$iterm getMTerm] getName]]} {
      lappend din_y [um [[$iterm getBBox] yMin]]
    }
  }
  set port0_side [expr {abs([tcl::mathfunc::min {*}$din_y] - $ly) < 5.0 ? "south" : "north"}]
  dict set port0_sides $wrapper $port0_side
  verdict "macro $wrapper" [expr {[llength $problems] == 0}] \
    [format "at %.2f %.2f, %s, port 0 on the %s edge%s" $lx $ly [$inst getOrient] $port0_side \
      [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}

proc macro_box {wrapper} {
  if {[dict exists $::macro_boxes $wrapper]} {
    return [dict get $::macro_boxes $wrapper]
  }
  return {0 0 0 0}
}

set gaps_ok 1
set gap_detail {}
foreach first [dict keys $macro_boxes] {
  lassign [macro_box $first] lx ly ux uy
  set edge_gap [expr {min($lx - $core_lx, $ly - $core_ly, $core_ux - $ux, $core_uy - $uy)}]
  if {$edge_gap < $macro_channel - $epsilon} {
    set gaps_ok 0
    lappend gap_detail [format "%s %.2f um from the core edge" $first $edge_gap]
  }
  foreach second [dict keys $macro_boxes] {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [macro_box $second] olx oly oux ouy
    set gap [expr {max($olx - $ux, $lx - $oux, $oly - $uy, $ly - $ouy)}]
    if {$gap < $macro_channel - $epsilon} {
      set gaps_ok 0
      lappend gap_detail [format "%s and %s %.2f um apart" $first $second $gap]
    }
  }
}
verdict channels $gaps_ok [expr {$gaps_ok ? "every macro edge keeps $macro_channel um" : [join $gap_detail {; }]}]

# Arrangement by the data flow, with one row height or site of snapping.
proc near {value target} {
  expr {abs($value - $target) <= $::macro_channel * 0.1}
}
lassign [macro_box u_bank_m0] m0_lx m0_ly m0_ux m0_uy
lassign [macro_box u_bank_m1] m1_lx m1_ly m1_ux m1_uy
lassign [macro_box u_bank_r0] r0_lx r0_ly r0_ux r0_uy
lassign [macro_box u_bank_r1] r1_lx r1_ly r1_ux r1_uy
lassign [macro_box u_twiddle] tw_lx tw_ly tw_ux tw_uy
lassign [macro_box u_history] hi_lx hi_ly hi_ux hi_uy
lassign [macro_box u_avg_re] ar_lx ar_ly ar_ux ar_uy
lassign [macro_box u_avg_im] ai_lx ai_ly ai_ux ai_uy
set band_edge [expr {$core_lx + $west_band + $macro_channel}]
set rules [list \
  "measurement banks on the north edge" [expr {[near $m0_uy [expr {$core_uy - $macro_channel}]] && [near $m1_uy [expr {$core_uy - $macro_channel}]]}] \
  "reference banks on the south edge" [expr {[near $r0_ly [expr {$core_ly + $macro_channel}]] && [near $r1_ly [expr {$core_ly + $macro_channel}]]}] \
  "banks east of the west band" [expr {[near $m0_lx $band_edge] && [near $r0_lx $band_edge] && $m1_lx > $m0_ux && $r1_lx > $r0_ux}] \
  "twiddle and history column on the east edge" [expr {[near $tw_ux [expr {$core_ux - $macro_channel}]] && [near $hi_ux [expr {$core_ux - $macro_channel}]] && $tw_ly > $hi_uy}] \
  "column between the rows" [expr {$hi_ly > $r1_uy && $tw_uy < $m1_ly}] \
  "average banks beside the column" [expr {[near $ar_ux [expr {$tw_lx - $macro_channel}]] && [near $ai_ux [expr {$hi_lx - $macro_channel}]] && $ar_ly > $ai_uy && $ai_ly > $r0_uy && $ar_uy < $m0_ly}]]
foreach {rule ok} $rules {
  verdict "arrangement: $rule" $ok "from the placed boxes"
}

set facing_ok 1
foreach {wrapper side} {u_bank_m0 south u_bank_m1 south u_bank_r0 north u_bank_r1 north
                        u_twiddle north u_history south u_avg_re north u_avg_im south} {
  if {![dict exists $port0_sides $wrapper] || [dict get $port0_sides $wrapper] ne $side} {
    set facing_ok 0
  }
}
verdict "macro pins face the logic" $facing_ok "port 0 of each row faces the middle band, the column and average banks face away from each other"

# KEEP-OUTS
set rows_in_keepout 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] lx ly ux uy
  dict for {wrapper box} $macro_boxes {
    lassign $box mlx mly mux muy
    if {$lx < $mux + $macro_keepout - $epsilon && $ux > $mlx - $macro_keepout + $epsilon
        && $ly < $muy + $macro_keepout - $epsilon && $uy > $mly - $macro_keepout + $epsilon} {
      incr rows_in_keepout
    }
  }
}
verdict keep-outs [expr {$rows_in_keepout == 0}] "$rows_in_keepout rows within $macro_keepout um of a macro"

set short_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] lx ly ux uy
  if {$ux - $lx < $tap_distance} {
    incr short_rows
  }
}
verdict "row pieces" [expr {$short_rows == 0}] "$short_rows rows shorter than $tap_distance um, which get no tap"

# Channel strips beyond the keep-outs, as soft blockages must cover them.
set strips {}
dict for {wrapper box} $macro_boxes {
  lassign $box lx ly ux uy
  set inner $macro_keepout
  set outer $macro_channel
  lappend strips \
    [list $wrapper [expr {$lx - $outer}] [expr {$ly - $outer}] [expr {$ux + $outer}] [expr {$ly - $inner}]] \
    [list $wrapper [expr {$lx - $outer}] [expr {$uy + $inner}] [expr {$ux + $outer}] [expr {$uy + $outer}]] \
    [list $wrapper [expr {$lx - $outer}] [expr {$ly - $inner}] [expr {$lx - $inner}] [expr {$uy + $inner}]] \
    [list $wrapper [expr {$ux + $inner}] [expr {$ly - $inner}] [expr {$ux + $outer}] [expr {$uy + $inner}]]
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [box_um [$blockage getBBox]]
  }
}
set uncovered 0
foreach strip $strips {
  lassign $strip wrapper lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  set covered 0
  foreach soft $soft_boxes {
    lassign $soft blx bly bux buy
    if {$x >= $blx && $x <= $bux && $y >= $bly && $y <= $buy} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
if {$channel_blockages} {
  verdict "channel blockages" [expr {$uncovered == 0}] \
    "[llength $soft_boxes] soft blockages, $uncovered of [llength $strips] channel strips uncovered"
} else {
  puts "INFO channel blockages: off in the settings, [llength $soft_boxes] soft blockages"
}

if {$stage eq "place"} {
  set strip_area 0.0
  set strip_cells 0.0
  foreach strip $strips {
    lassign $strip wrapper lx ly ux uy
    set strip_area [expr {$strip_area + ($ux - $lx) * ($uy - $ly)}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    foreach strip $strips {
      lassign $strip wrapper slx sly sux suy
      if {$x >= $slx && $x <= $sux && $y >= $sly && $y <= $suy} {
        set strip_cells [expr {$strip_cells + ($ux - $lx) * ($uy - $ly)}]
        break
      }
    }
  }
  puts [format "INFO channel fill: %.1f %% of the channel strips hold cells" [expr {100 * $strip_cells / $strip_area}]]
}

# PINS
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  return {}
}

proc check_pin_row {label names layer_name edge} {
  set problems {}
  set previous {}
  foreach name $names {
    set place [pin_place $name]
    if {$place eq {}} {
      lappend problems "$name unplaced"
      continue
    }
    lassign $place layer lx ly ux uy
    if {$layer ne $layer_name} {
      lappend problems "$name on $layer"
    }
    if {$edge eq "west"} {
      set on_edge [expr {abs($lx - $::die_lx) < $::epsilon}]
      set along [expr {-($ly + $uy) / 2}]
    } else {
      set on_edge [expr {abs($ly - $::die_ly) < $::epsilon}]
      set along [expr {($lx + $ux) / 2}]
    }
    if {!$on_edge} {
      lappend problems "$name off the $edge edge"
    }
    if {$previous ne {} && $along <= [lindex $previous 1]} {
      lappend problems "$name out of order after [lindex $previous 0]"
    }
    set previous [list $name $along]
  }
  verdict $label [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "[llength $names] pins on $layer_name in the recorded order"}]
}

set west_names [expand_pin_order $west_pin_order]
set south_names [expand_pin_order $south_pin_order]
check_pin_row "west pins" $west_names $west_pin_layer west
check_pin_row "south pins" $south_names $south_pin_layer south

set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $west_names && $name ni $south_names} {
    lappend unlisted $name
  }
}
verdict "pin list" [expr {[llength $unlisted] == 0 && [llength $west_names] == 208}] \
  "[llength $west_names] functional and [llength $south_names] test pins listed, unlisted: [llength $unlisted] [lrange $unlisted 0 4]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_problems {}
if {[lindex [split $signal_layers -] 1] ne $top_signal_layer} {
  lappend layer_problems "settings route signals on $signal_layers"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Signal wires are read from the NETS section of the DEF, whose ROUTED and
# NEW statements name the layer of each segment.
set wired_nets 0
set in [open $::env(CHECK_DEF)]
set inside 0
set net ""
while {[gets $in line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS\s} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net
  foreach {match kind name} [regexp -all -inline {(?:^|\s)(ROUTED|NEW)\s+(\S+)} $line] {
    if {$kind eq "ROUTED"} {
      incr wired_nets
    }
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      lappend layer_problems "net $net on $name"
    }
  }
}
close $in
verdict "routing layers" [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 4] {; }] : "signals on $signal_layers, $wired_nets nets with wires"}]

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$stage eq "place"} {
  verdict supplies [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins off their net [lrange $unconnected 0 4]"
} else {
  puts "INFO supplies: judged after the power grid"
}

# SCAN CHAINS
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "place"} {
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {__(s?e?df|dfb)} [$master getName]]} {
      continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    } else {
      incr plain_flops
    }
  }
  if {!$scan_enabled} {
    verdict "scan chains" skip "scan insertion was turned off (SCAN=0); $plain_flops flops are not scan flops"
  } else {
    # The chain list of the stitch gives each chain's flops in order.
    set listed [dict create]
    set list_file $build_dir/place/scan_chains.txt
    if {[file exists $list_file]} {
      set handle [open $list_file]
      foreach line [split [read $handle] \n] {
        if {[regexp {^(\d+)\t(\d+)\t(\S+)\t} $line -> chain position name]} {
          dict lappend listed $chain $name
        }
      }
      close $handle
    }

    set chained 0
    set chain_problems {}
    if {[dict size $listed] != 16} {
      lappend chain_problems "$list_file lists [dict size $listed] chains"
    }
    for {set index 0} {$index < 16} {incr index} {
      set bterm [$block findBTerm "scan_in\[$index\]"]
      set length 0
      set order {}
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set ended 0
      while {$net ne "NULL" && $length <= 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          lappend chain_problems "chain $index: [llength $loads] scan loads after $length flops"
          break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
          set ended [expr {$object eq "scan_out\[$index\]"}]
          if {!$ended} {
            lappend chain_problems "chain $index ends on $object"
          }
          break
        }
        incr length
        lappend order [string map {\\ ""} [$object getName]]
        set net "NULL"
        foreach iterm [$object getITerms] {
          if {[[$iterm getMTerm] getName] eq "Q" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$ended && $length > 0} {
        incr chained $length
        puts "INFO chain $index: $length flops"
        if {![dict exists $listed $index] || [dict get $listed $index] ne $order} {
          lappend chain_problems "chain $index differs from the chain list"
        }
        if {[regexp {\.stage1(\$[^.]*)?$} [lindex $order end]]} {
          lappend chain_problems "chain $index ends on the synchronizer stage [lindex $order end]"
        }
      } elseif {$ended} {
        lappend chain_problems "chain $index holds no flop"
      }
    }
    verdict "scan chains" [expr {[llength $chain_problems] == 0 && $plain_flops == 0 && $chained == $scan_flops}] \
      "$chained of $scan_flops scan flops on 16 chains, $plain_flops flops without scan [join [lrange $chain_problems 0 4] {; }]"
  }
}

# CONSTRAINTS
if {$stage eq "place"} {
  set report_file $build_dir/grt/constraints.rpt
  if {![file exists $report_file]} {
    verdict constraints 0 "$report_file missing"
  } else {
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    set counts [dict create]
    foreach line [split [string trim $text] \n] {
      if {[regexp {^(unmatched_constraints|unconstrained_endpoints|max_delay_endpoints) (\d+)$} $line -> key value]} {
        dict set counts $key $value
      } else {
        verdict constraints 0 "unread line in $report_file: $line"
      }
    }
    if {[dict size $counts] != 3} {
      verdict constraints 0 "$report_file lacks a count"
    } else {
      verdict constraints [expr {[dict get $counts unmatched_constraints] == 0 && [dict get $counts unconstrained_endpoints] == 0}] \
        "[dict get $counts unmatched_constraints] constraint warnings of an empty match, [dict get $counts unconstrained_endpoints] unconstrained endpoints, [dict get $counts max_delay_endpoints] bounded by set_max_delay alone"
    }
  }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
