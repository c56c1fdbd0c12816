# METAL-ONLY EDITS
# Commands of a metal-only patch. A spare is found by name, freed of
# dont_touch, and its pins are moved from the tie nets to the patch's nets.
# No cell is created, removed or resized.
set touched_nets [dict create]
set used_spares {}

proc meco_pin {inst pin} {
  set pins [get_pins -quiet $inst/$pin]
  if {[llength $pins] != 1} {
    utl::error FLW 81 "metal-only ECO: $inst/$pin matches [llength $pins] pins"
  }
  return $pins
}

proc meco_use {inst} {
  set block [ord::get_db_block]
  set db_inst [$block findInst [string map {\\ ""} $inst]]
  if {$db_inst eq "NULL" || ![string match $::spare_prefix* [$db_inst getName]]} {
    utl::error FLW 82 "metal-only ECO: $inst is not a spare cell"
  }
  $db_inst setDoNotTouch 0
  lappend ::used_spares $db_inst
}

proc meco_new_net {name inst pin} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 83 "metal-only ECO: net $name exists already"
  }
  make_net $name
  meco_rewire $inst $pin $name
}

proc meco_rewire {inst pin net_name} {
  set pins [meco_pin $inst $pin]
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    utl::error FLW 84 "metal-only ECO: net $net_name matches [llength $net] nets"
  }
  set old [get_nets -quiet -of_objects $pins]
  if {[llength $old] == 1 && $old ne "NULL"} {
    dict set ::touched_nets [get_full_name $old] 1
    disconnect_pin $old $pins
  }
  connect_pin $net $pins
  dict set ::touched_nets [get_full_name $net] 1
}
