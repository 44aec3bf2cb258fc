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

# The cumulative ratio that a macro's own metal gives each of its input pins,
# as its LEF states it (ANTENNAMAXAREACAR), keyed by master and pin. The
# checker counts none of the metal inside a macro: the SRAMs' address pins
# carry 72.5 on Metal2 there, which the kit's deck adds to the routed metal.
proc eco_macro_ratios {memories} {
  set ratios [dict create]
  foreach name [dict keys $memories] {
    set channel [open [dict get $memories $name lef] r]
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
        set pin ""
        continue
      }
      if {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
        set key "$name $pin"
        if {![dict exists $ratios $key] || [dict get $ratios $key] < $ratio} {
          dict set ratios $key $ratio
        }
      }
    }
    close $channel
  }
  return $ratios
}

# Gates whose cumulative ratio on a routed layer, with no diffusion joined yet,
# is within margin_percent of the rule. The checker reads the LEF's areas,
# which come out up to 8% under the areas drawn in the GDS, and the repair after
# detailed routing acts only on nets over the rule itself, so gates at 190 to
# 199 of 200 on Metal4 reached 200 to 205 in the kit's deck. A pin of a macro
# named in internal (from eco_macro_ratios) has the macro's own ratio added.
proc eco_weak_gates {margin_percent report {internal {}}} {
  check_antennas -verbose -report_file $report
  set channel [open $report r]
  set pin_name ""
  set inside 0.0
  set cumulative ""
  set weak {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin: +(\S+) \((\S+)\)} $line -> pin_name master]} {
      set key "$master [string range $pin_name [expr {[string last / $pin_name] + 1}] end]"
      set inside [expr {[dict exists $internal $key] ? [dict get $internal $key] : 0.0}]
      continue
    }
    if {[regexp {^Cumulative area ratio: +(\S+)$} $line -> cumulative]} {
      continue
    }
    # a required ratio at the plain rule means no diffusion has joined the gate on this layer
    if {$cumulative ne "" && [regexp {^Required ratio: +(\S+) \(Cumulative area\)( \(VIOLATED\))?$} $line -> required]} {
      set total [expr {$cumulative + $inside}]
      if {$required > 0 && $required < 1000 && $total > (1.0 - $margin_percent / 100.0) * $required
          && $pin_name ni $weak} {
        lappend weak $pin_name
        if {$inside > 0} {
          puts [format "eco: %s at %.1f of %.0f with the macro's own %.1f" $pin_name $total $required $inside]
        }
      }
      set cumulative ""
    }
  }
  close $channel
  return $weak
}

# a diode beside each pin, on the net that the pin is on now
proc eco_gate_diodes {block diode_master pins {prefix gate_diode_}} {
  set master [[ord::get_db] findMaster $diode_master]
  set added 0
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names $pin_name, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$pin_name is on no net"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $master $prefix$added]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "eco: diode $prefix$added at $pin_name on [$net getName]"
    incr added
  }
  return $added
}
