foreach name {SPARE_BAD_INPUT SPARE_BAD_OUTPUT SPARE_BAD_CASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_bad_input: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(SPARE_BAD_INPUT)]} {
  puts "spare_bad_input: FAIL missing input $::env(SPARE_BAD_INPUT)"
  exit 1
}
read_db $::env(SPARE_BAD_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc spare_cells {prefix} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Spare cells and their tie nets are dont_touch, so the mark is cleared
# first. Nets of the removed cells go too, once nothing is left on them.
proc drop_cells {cells net_prefix} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [$::block getNets] {
    if {[string match ${net_prefix}* [$net getName]] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  puts "spare_bad_input: removed [llength $cells] spare cells"
}

switch $::env(SPARE_BAD_CASE) {
  extra-flops {
    source $::env(FLOW_DIR)/engine/config.tcl
    set total [expr {$scan_chains * $spare_chain_limit + 1}]
    if {[info exists ::env(SPARE_FLOP_TOTAL)]} {
      set total $::env(SPARE_FLOP_TOTAL)
    }
    set flops {}
    foreach inst [spare_cells spare_] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[$inst getLocation]]
      }
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    if {[llength $flops] == 0} {
      puts "spare_bad_input: FAIL no spare flop to copy in $::env(SPARE_BAD_INPUT)"
      exit 1
    }

    # each copy sits beside a spare flop from the south, on that flop's nets
    set added {}
    set index 0
    while {[llength $flops] + [llength $added] < $total} {
      lassign [lindex $flops [expr {$index % [llength $flops]}]] model x y
      regexp {^(.*)_[0-9]+$} [$model getName] -> stem
      set copy 1
      while {[$block findInst ${stem}_$copy] ne "NULL"} {
        incr copy
      }
      set inst [odb::dbInst_create $block [$model getMaster] ${stem}_$copy]
      $inst setOrient [$model getOrient]
      $inst setLocation [expr {$x + [[$model getMaster] getWidth]}] $y
      $inst setPlacementStatus PLACED
      foreach pin {D RESET_B SCE CLK VDD VSS} {
        set net [[$model findITerm $pin] getNet]
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $touch
      }
      $inst setDoNotTouch [$model isDoNotTouch]
      set scan_q [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $scan_q
      [$inst findITerm SCD] connect $scan_q
      lappend added [$inst getName]
      incr index
    }
    puts "spare_bad_input: added [llength $added] spare flops ([join $added {, }]), [expr {[llength $flops] + [llength $added]}] in all"
  }
  drop-group {
    if {[info exists ::env(SPARE_GROUP)]} {
      set group $::env(SPARE_GROUP)
    } else {
      set boxes [dict create]
      foreach inst [spare_cells spare_] {
        if {![regexp {^(spare_[a-z][0-9]{2})_} [$inst getName] -> name]} {
          continue
        }
        set box [$inst getBBox]
        if {![dict exists $boxes $name]} {
          dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $boxes $name] x0 y0 x1 y1
        dict set boxes $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      if {[dict size $boxes] < 2} {
        puts "spare_bad_input: FAIL fewer than two spare groups in $::env(SPARE_BAD_INPUT)"
        exit 1
      }

      # the group whose loss leaves some logic cell farthest from the next group
      set loss [dict create]
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_ANTENNACELL} || [string match spare_* [$inst getName]] || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 1e30
        set second 1e30
        dict for {name group_box} $boxes {
          lassign $group_box x0 y0 x1 y1
          set distance [expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}]
          if {$distance < $nearest} {
            set second $nearest
            set nearest $distance
            set nearest_group $name
          } elseif {$distance < $second} {
            set second $distance
          }
        }
        if {![dict exists $loss $nearest_group] || $second > [dict get $loss $nearest_group]} {
          dict set loss $nearest_group $second
        }
      }
      set group [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
      puts [format "spare_bad_input: without %s a logic cell lies %.1f um from the next group" $group \
        [expr {[dict get $loss $group] / double([$db getDbuPerMicron])}]]
    }
    set cells [spare_cells ${group}_]
    if {[llength $cells] == 0} {
      puts "spare_bad_input: FAIL no cells of $group"
      exit 1
    }
    puts "spare_bad_input: dropping $group"
    drop_cells $cells ${group}_
  }
  drop-all {
    drop_cells [spare_cells spare_] spare_
  }
  default {
    puts "spare_bad_input: FAIL unknown case $::env(SPARE_BAD_CASE)"
    exit 1
  }
}

file mkdir [file dirname $::env(SPARE_BAD_OUTPUT)]
write_db $::env(SPARE_BAD_OUTPUT)
