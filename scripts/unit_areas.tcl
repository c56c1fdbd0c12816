# Cell area of each unit, by the placement's unit labels, on a database
# before placement (UNIT_ODB), with the scan flops already swapped in.
# Writes "unit cells area_um2" lines to UNIT_OUT.
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/settings_place.tcl
source $flow/unit_labels.tcl
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set unit [unit_labels $block $unit_label_net_limit $unit_label_rounds]
set area [dict create]
set count [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unlabelled"}]
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    set name taps
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr count $name
  dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0.0) + $cell_area}]
  set total [expr {$total + $cell_area}]
}
set out [open $::env(UNIT_OUT) w]
puts $out "# unit cells area_um2, labels of flow/unit_labels.tcl on $::env(UNIT_ODB)"
foreach name [lsort [dict keys $area]] {
  puts $out [format "%s %d %.1f" $name [dict get $count $name] [dict get $area $name]]
}
close $out
puts [format "unit areas: %d units, %.0f um2 of cells and taps, written to %s" [dict size $area] $total $::env(UNIT_OUT)]
