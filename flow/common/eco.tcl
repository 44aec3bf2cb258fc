# procedures of a repair round on a routed database, at both levels

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# placement and connectivity as routed
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Cells that the repair left alone are locked while the legalizer runs, so
# that only new and resized cells move and the routing around them holds.
proc eco_legalize {block snapshot command} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  {*}$command
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net whose pins changed or moved, for the router to redo
proc eco_release_wires {block snapshot} {
  lassign $snapshot cells nets
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_state $inst]} {
      dict set moved $name 1
    }
  }
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [eco_net_pins $net]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
    foreach pin $pins {
      if {$changed} {
        break
      }
      set changed [dict exists $moved [lindex [split $pin /] 0]]
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr released
    }
  }
  return [list [dict size $moved] $released]
}
