# Net names
# A net named exactly like an instance makes the parasitics reader take the
# net's internal nodes for pins of that instance, so such a net is renamed
# before any extraction. Clock trees built before the tree stage named its
# nets apart had them.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  utl::info FLW 150 "$renamed nets renamed apart from instances"
}

# Place and master of every cell, to tell the cells that a repair changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Legalization of the new and changed cells only: every cell that stands as
# it stood in before is locked around the detailed placement.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::placement_options
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}]
  utl::info FLW 160 "[llength $locked] cells kept in place, $changed new, resized or fixed"
}

# Signal nets of two or more pins that have no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
