# HUB PIN ORDER
# West edge from north to south, buses from the highest bit down.
set west_pin_order {
  pclk presetn psel penable pwrite paddr[11:0] pwdata[31:0] prdata[31:0] pready pslverr
  smpclk smp_rst_n dig_valid dig_data[55:0]
  res_valid res_ready res_data[63:0]
}

# South edge from west to east, inside the west band.
set south_pin_order {
  scanclk scan_en test_mode scan_in[15:0] scan_out[15:0]
}

proc expand_pin_order {order} {
  set names {}
  foreach entry $order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# Pins are spread evenly over their stretch of edge and put on the
# layer's tracks, in the order of the list.
proc place_pin_row {names layer_name edge first last} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set offset [ord::dbu_to_microns [$layer getOffset]]
  set step [expr {($last - $first) / ([llength $names] - 1)}]
  set die [ord::get_die_area]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      set location [list [lindex $die 0] $along]
    } else {
      set location [list $along [lindex $die 1]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

proc place_block_pins {} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set west_names [expand_pin_order $::west_pin_order]
  place_pin_row $west_names $::west_pin_layer west \
    [expr {$die_uy - $::pin_corner_margin}] [expr {$die_ly + $::pin_corner_margin}]

  lassign [ord::get_core_area] core_lx
  set south_names [expand_pin_order $::south_pin_order]
  place_pin_row $south_names $::south_pin_layer south \
    [expr {$die_lx + $::pin_corner_margin}] [expr {$core_lx + $::west_band - $::pin_corner_margin}]
}
