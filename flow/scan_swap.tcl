proc dcr_scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(dfrtp|dfxtp|dfstp)_([0-9]+)$} $master_name -> kind size]} {
    return sky130_fd_sc_hd__s${kind}_$size
  }
  return ""
}

proc dcr_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "dcr_scan_swap: the design has no net scan_en"
  }

  # FUNCTIONAL FLOPS
  set flops {}
  foreach inst [$block getInsts] {
    set twin [dcr_scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      lappend flops $inst $twin
    }
  }
  if {![llength $flops]} {
    error "dcr_scan_swap: no functional flop found"
  }

  # SWAP
  # odb swaps masters only between cells with the same pins, so each twin is
  # a new instance that takes over the nets, place and name of the flop.
  set count 0
  foreach {inst twin} $flops {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "dcr_scan_swap: no master $twin in the libraries"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master "$name.scan_twin"]

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set target [$scan findITerm $pin]
      if {$target eq "NULL"} {
        error "dcr_scan_swap: $twin has no pin $pin"
      }
      $iterm disconnect
      $target connect $net
    }
    [$scan findITerm SCE] connect $scan_en

    if {[$inst isPlaced]} {
      set location [$inst getLocation]
      $scan setOrient [$inst getOrient]
      $scan setLocation [lindex $location 0] [lindex $location 1]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }
    if {[$inst isDoNotTouch]} {
      $scan setDoNotTouch 1
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }

  puts "dcr_scan_swap: $count flops replaced by their scan twins"
  return $count
}
