# UNIT LABELS
# Only registers and clock gates keep their unit's name after synthesis.
# Every other cell takes the unit that most of its neighbours on small nets
# belong to, round by round. Returns a dict of instance to unit, and sets
# unit_labels_counts to the labelled and unnamed counts and the rounds run.
proc unit_labels {block net_limit rounds} {
  set unit [dict create]
  set unnamed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(u_fft\.u_engine_[^.]+|[^.]+)\.} [$inst getName] -> name]} {
      dict set unit $inst $name
    } else {
      lappend unnamed $inst
    }
  }
  set neighbours [dict create]
  foreach inst $unnamed {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend list [$other getInst]
        }
      }
    }
    dict set neighbours $inst $list
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach inst $unnamed {
      set votes [dict create]
      foreach other [dict get $neighbours $inst] {
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
      if {![dict size $votes]} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      if {![dict exists $unit $inst] || [dict get $unit $inst] ne $best} {
        dict set unit $inst $best
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  set labelled 0
  foreach inst $unnamed {
    if {[dict exists $unit $inst]} {
      incr labelled
    }
  }
  set ::unit_labels_counts [list $labelled [llength $unnamed] [expr {min($round, $rounds)}]]
  return $unit
}
