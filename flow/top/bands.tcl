# The legalizer keeps every cell that is not in a region's group out of the
# region, so buffers that repair or the tree builder put in a band join the
# band's group before each legalization.
proc join_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # a band on the core's edge reaches to the die's edge, where buffer_ports
  # puts the port buffers
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      set bounds {}
      foreach edge {xMin yMin xMax yMax} {
        set value [$box $edge]
        if {$value == [$core $edge]} {
          set value [$die $edge]
        }
        lappend bounds $value
      }
      lappend regions [list $group {*}$bounds]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region group x_min y_min x_max y_max
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

proc legalize {args} {
  set joined [join_bands]
  if {$joined > 0} {
    puts "legalize: $joined cells joined a band"
  }
  detailed_placement {*}$args
}

# Spare flops stay free for the tree builder and for repair, which may not leave them resized: they stand FIRM
# beside the other cells of their group, and a larger flop overlaps its neighbour (DPL-0033). Dont_touch would
# stop buffering ahead of their scan pins (RSZ-3006), so each stage puts back the masters that it found.
proc spare_flop_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc restore_spare_flops {masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
  }
  return $restored
}
