# Procedures shared by the sessions of the release 1.1 ECO

# Every cell and net that the ECO adds is named stale_*, and the start
# database has none, so all others are the start database's own.
proc patch_object { object } {
  return [string match stale_* [$object getName]]
}

# Pins of a net with their cells, masters and places
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc cell_keys { } {
  set keys [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![patch_object $inst] } {
      dict set keys [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return $keys
}

# The patch may only add: every start cell keeps its master, place,
# orientation and placement status.
proc check_cells_kept { keys } {
  set block [ord::get_db_block]
  set changed 0
  dict for {name key} $keys {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      puts "removed: $name"
      incr changed
    } elseif { $key ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                          [$inst getPlacementStatus]] } {
      puts "changed: $name from $key"
      incr changed
    }
  }
  if { $changed > 0 } {
    utl::error ECO 9 "$changed cells of the start database changed"
  }
}

# Legalization of the patch cells into free sites, with every start cell
# locked so that none of them moves
proc legalize { } {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    if { ![patch_object $inst] && [$inst isPlaced] } {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Wires of every net whose pins changed are removed, so that the detailed
# router routes such a net whole. Each one must have a global route.
proc clear_changed_wires { signatures } {
  set cleared {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [llength [$net getGuides]] == 0 } {
      utl::error ECO 10 "changed net $name has no global route"
    }
    lappend cleared $name
  }
  return $cleared
}

# Cells that the ECO added, with master and place
proc report_patch_cells { report } {
  set stream [open $report w]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [patch_object $inst] } {
      lassign [$inst getLocation] x y
      puts $stream [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [$inst getOrient]]
    }
  }
  close $stream
}
