# metal-only changes on a routed database, at both levels

# signal pins of every net that is not special
proc eco_pin_sets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return $nets
}

proc eco_changed_nets {block before} {
  set changed {}
  dict for {name pins} [eco_pin_sets $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name pins} $before {
    if {[$block findNet $name] eq "NULL"} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# The router's patches (RECT in a DEF) are the one part of a wire that the
# path iterator leaves out, and the decoder gives them only through
# references that Tcl cannot pass, so they are read back from a DEF. Held
# without them, a rerouted net ran over a patch and LVS found the short.
proc eco_wire_patches {block path} {
  write_def $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  file delete $path
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set patches [dict create]
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    foreach {match layer x y dx0 dy0 dx1 dy1} [regexp -all -inline \
        {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $statement] {
      dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $patches
}

# The wires of every net outside the change are copied into special wires,
# which the routers take as fixed metal and never rip up. The regular wires
# stay on the nets and are left as they were once the copies are removed.
# The detailed router destroys the wires of special nets and reads their
# guides (DRT-0218), so both are set aside and put back with the nets.
proc eco_hold_nets {block changed} {
  set tech [[ord::get_db] getTech]
  set patches [eco_wire_patches $block $::env(ECO_DIR)/eco_patches.def]
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }
  set held {}
  set ::eco_held_guides [dict create]
  set ::eco_held_wires [dict create]
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr shapes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::eco_held_guides [$net getName] $guides
    $net clearGuides
    $wire detach
    dict set ::eco_held_wires [$net getName] $wire
    $net setSpecial
    lappend held $net
  }
  puts "eco: [llength $held] nets held, $shapes shapes"
  return $held
}

proc eco_release_held {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      error "held net [$net getName] was given a wire by the router"
    }
    [dict get $::eco_held_wires [$net getName]] attach $net
    foreach entry [dict get $::eco_held_guides [$net getName]] {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# Each shape of a net's wire as text, for the comparison before and after.
proc eco_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lines {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend lines "[$via getName] [$shape xMin] [$shape yMin]"
      } else {
        lappend lines "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $lines]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [eco_centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db] getDbuPerMicron])}]
}

# A spare is free while its inputs sit on the group's tie net and its output
# is open. A spare flop counts as free while its D is tied, whatever its
# chain and clock; a spare diode while its pin is open.
proc eco_spare_free {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$master eq "sg13g2_antennanp"} {
      return [expr {$net eq "NULL"}]
    }
    if {[string match sg13g2_sdf* $master]} {
      if {$name eq "D"} {
        return [expr {$net ne "NULL" && [string match spare_*_lo [$net getName]]}]
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of a master to a point, optionally kept at least
# min_um away from another point
proc eco_spare {block master x y {purpose ""} {away {}}} {
  set best NULL
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![eco_spare_free $inst]} {
      continue
    }
    if {[info exists ::eco_excluded] && [lsearch -exact $::eco_excluded [$inst getName]] >= 0} {
      continue
    }
    if {[lsearch -exact -index 0 $::eco_spares_used [$inst getName]] >= 0} {
      continue
    }
    lassign [eco_centre $inst] cx cy
    if {[llength $away] == 3} {
      lassign $away ax ay min_um
      if {[eco_um [expr {abs($cx - $ax) + abs($cy - $ay)}]] < $min_um} {
        continue
      }
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master near [eco_um $x] [eco_um $y]"
  }
  lappend ::eco_spares_used [list [$best getName] $purpose [eco_um $best_distance] {*}[lmap value [eco_centre $best] {eco_um $value}]]
  return $best
}

# Spares, their tie nets and the ports' nets may be dont_touch. The flags are
# lifted for the edit only and kept as they were.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set touched [list $inst $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
  }
  set kept {}
  foreach object $touched {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc eco_new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# the net and every net behind it through buffers
proc eco_buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

# the net of a buffer tree with a pin nearest to a point
proc eco_nearest_net {nets x y} {
  set best [lindex $nets 0]
  set best_distance 1e30
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [eco_pin_xy $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# input pins behind a buffer tree that are not buffers themselves
proc eco_tree_loads {net} {
  set loads {}
  foreach member [eco_buffer_tree $net] {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && ![eco_is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# the clock port that a clock pin's net comes from, through buffers and inverters
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set next [$input getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# length of a net's wire, the longer side of each segment summed, in um
proc eco_wire_um {net} {
  set total 0
  foreach shape [eco_wire_text $net] {
    if {[llength $shape] == 5} {
      lassign $shape layer x0 y0 x1 y1
      incr total [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  return [eco_um $total]
}

# Worst antenna ratio of each gate pin on a net, as {pin layer ratio required},
# with a macro pin's own ratio added on the layers where no diffusion joins it.
proc eco_pin_ratios {net_name report internal} {
  check_antennas -verbose -net $net_name -report_file $report
  set channel [open $report r]
  set worst [dict create]
  set pin_name ""
  set layer ""
  set cumulative ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin: +(\S+) \((\S+)\)} $line -> pin_name master]} {
      set key "$master [string range $pin_name [expr {[string last / $pin_name] + 1}] end]"
      set inside [expr {[dict exists $internal $key] ? [dict get $internal $key] : 0.0}]
      continue
    }
    if {[regexp {^Layer: +(\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^Cumulative area ratio: +(\S+)$} $line -> cumulative]} {
      continue
    }
    if {$cumulative ne "" && [regexp {^Required ratio: +(\S+) \(Cumulative area\)( \(VIOLATED\))?$} $line -> required]} {
      if {$required > 0} {
        set total [expr {$required < 1000 ? $cumulative + $inside : $cumulative}]
        if {![dict exists $worst $pin_name] || $total / $required > [lindex [dict get $worst $pin_name] 1] / [lindex [dict get $worst $pin_name] 2]} {
          dict set worst $pin_name [list $layer $total $required]
        }
      }
      set cumulative ""
    }
  }
  close $channel
  set result {}
  dict for {pin entry} $worst {
    lappend result [list $pin {*}$entry]
  }
  return $result
}

# Routes the given nets anew, with every other net held as it is.
proc eco_route {block nets drc_report} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  set held [eco_hold_nets $block $nets]
  global_route -verbose

  # The base's access points are cleared, and the router finds them again.
  # The spares' open outputs have none, and with the others in place the
  # router stopped as it wrote its own back (dbITerm::setAccessPoint).
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  detailed_route -droute_end_iter $::route_end_iteration -output_drc $drc_report -verbose 1
  eco_release_held $held
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $markers
}

# the first net of the buffer tree that a net belongs to
proc eco_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [eco_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# The net of a buffer tree nearest a point that can take one more load
# within the kit's fanout limit of 8.
proc eco_leaf_net {net x y} {
  set open {}
  foreach member [eco_buffer_tree [eco_tree_root $net]] {
    set loads 0
    foreach iterm [$member getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads < 8} {
      lappend open $member
    }
  }
  if {[llength $open] == 0} {
    error "no net of the tree of [$net getName] can take another load"
  }
  return [eco_nearest_net $open $x $y]
}
