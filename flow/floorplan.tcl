source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_floorplan.tcl
source $flow_dir/pins.tcl
set_thread_count $threads

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Block instances are found by the name of their wrapper, whatever
# hierarchy separator synthesis used.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^\\\\?${wrapper}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set macro_keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set macro_keepout_area [expr {$macro_keepout_area
      + ($width + 2 * $macro_keepout) * ($height + 2 * $macro_keepout)}]
    continue
  }
  set twin {}
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
  }
  if {$twin ne "NULL" && $twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# OUTLINE
# A checkerboard of taps puts one tap every two tap distances in each row,
# on the rows outside the macro keep-outs.
set tap [$db findMaster $tap_master]
set tap_share [expr {[ord::dbu_to_microns [$tap getWidth]] / (2.0 * $tap_distance)}]
set site [$tap getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width $frozen_core_width
set core_height $frozen_core_height
set sized_area [expr {($cell_area + $macro_area - $tap_share * $macro_keepout_area)
  / ($target_utilization - $tap_share)}]
puts [format "outline: core for %.1f %% would be %.0f um2, frozen core %.0f um2" \
  [expr {100 * $target_utilization}] $sized_area [expr {$core_width * $core_height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# MACROS
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

set bank [[find_macro u_bank_m0] getMaster]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set average [[find_macro u_avg_re] getMaster]
set average_width [ord::dbu_to_microns [$average getWidth]]
set average_height [ord::dbu_to_microns [$average getHeight]]

# Every macro edge carries pins, so every edge keeps a full channel, also
# towards the core edge.
set west_x [snap [expr {$core_lx + $west_band + $macro_channel}] $core_lx $site_width up]
set east_x [snap [expr {$west_x + $bank_width + $macro_channel}] $core_lx $site_width up]
set north_y [snap [expr {$core_uy - $macro_channel - $bank_height}] $core_ly $row_height down]
set south_y [snap [expr {$core_ly + $macro_channel}] $core_ly $row_height up]

# The east column is centred between the rows, the average banks beside it.
# In both pairs the port 1 edges face each other, so the channel between
# them carries the pins of two edges and is wider.
set column_x [snap [expr {$core_ux - $macro_channel - $bank_width}] $core_lx $site_width down]
set middle [expr {($north_y + $south_y + $bank_height) / 2.0}]
set upper_y [snap [expr {$middle + $facing_channel / 2.0}] $core_ly $row_height up]
set lower_y [snap [expr {$middle - $facing_channel / 2.0 - $bank_height}] $core_ly $row_height down]
set average_x [snap [expr {$column_x - $macro_channel - $average_width}] $core_lx $site_width down]
set average_lower_y [snap [expr {$lower_y + $bank_height - $average_height}] $core_ly $row_height down]

set macro_location [dict create \
  u_bank_m0 [list $west_x $north_y]   u_bank_m1 [list $east_x $north_y] \
  u_bank_r0 [list $west_x $south_y]   u_bank_r1 [list $east_x $south_y] \
  u_twiddle [list $column_x $upper_y] u_history [list $column_x $lower_y] \
  u_avg_re  [list $average_x $upper_y] u_avg_im [list $average_x $average_lower_y]]

set macro_boxes {}
dict for {wrapper location} $macro_location {
  set inst [find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location $location \
    -orientation [dict get $macro_orientation $wrapper] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend macro_boxes [list $wrapper \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Channels are checked here, before anything is built on them.
foreach first $macro_boxes {
  lassign $first name lx ly ux uy
  if {$lx - $core_lx < $macro_channel - 1e-3 || $ly - $core_ly < $macro_channel - 1e-3
      || $core_ux - $ux < $macro_channel - 1e-3 || $core_uy - $uy < $macro_channel - 1e-3} {
    utl::error FLW 3 "$name leaves less than $macro_channel um to the core edge"
  }
  foreach second $macro_boxes {
    lassign $second other olx oly oux ouy
    if {$name eq $other} {
      continue
    }
    set gap [expr {max($olx - $ux, $lx - $oux, $oly - $uy, $ly - $ouy)}]
    if {$gap < $macro_channel - 1e-3} {
      utl::error FLW 4 "$name and $other are [format %.2f $gap] um apart"
    }
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# CHANNEL BLOCKAGES
# The channel beyond each keep-out is closed to the placer but open to
# repair buffers, so that routes can leave the macro pins.
if {$channel_blockages} {
  foreach entry $macro_boxes {
    lassign $entry name lx ly ux uy
    set inner $macro_keepout
    set outer $macro_channel
    foreach region [list \
      [list [expr {$lx - $outer}] [expr {$ly - $outer}] [expr {$ux + $outer}] [expr {$ly - $inner}]] \
      [list [expr {$lx - $outer}] [expr {$uy + $inner}] [expr {$ux + $outer}] [expr {$uy + $outer}]] \
      [list [expr {$lx - $outer}] [expr {$ly - $inner}] [expr {$lx - $inner}] [expr {$uy + $inner}]] \
      [list [expr {$ux + $inner}] [expr {$ly - $inner}] [expr {$ux + $outer}] [expr {$uy + $inner}]]] {
      create_blockage -region $region -soft
    }
  }
}

# ENGINE BANDS
# Where the variant asks for it, the bands between the bank rows and the
# middle rows are closed to the placer like the channels, and carry only
# routes and repair buffers.
if {$band_blockages} {
  set middle_top [expr {max($upper_y + $bank_height, $upper_y + $average_height)}]
  set middle_bottom [expr {min($lower_y, $average_lower_y)}]
  set band_x1 [expr {$west_x - $macro_channel}]
  foreach band [list \
    [list $band_x1 [expr {$middle_top + $macro_channel}] $core_ux [expr {$north_y - $macro_channel}]] \
    [list $band_x1 [expr {$south_y + $bank_height + $macro_channel}] $core_ux [expr {$middle_bottom - $macro_channel}]]] {
    create_blockage -region $band -soft
    puts [format "engine bands: (%.0f %.0f) to (%.0f %.0f) um closed to the placer" {*}$band]
  }
}

# PINS
place_block_pins

# SCAN FLOPS
if {[scan_scripts_ready]} {
  dcr_scan_swap
}

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_um2 [$inst getMaster]]}]
}
set utilization [expr {$placed_area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "utilization: %.2f %% (target %.1f %%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

write_stage floorplan
