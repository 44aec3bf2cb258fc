# spare group contents
set spare_gates {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 2
  sg13g2_antennanp 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_group_rows 2

proc spare_cell_name {group master index} {
  return "${group}_[string range $master 7 end]_$index"
}

# Rows less every placement blockage, as {x_min x_max y_min y_max orientation}
# in DBU. The legalizer takes no row under a partial blockage.
proc spare_row_spans {block} {
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
      lassign $area bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} {
          lappend kept $span
          continue
        }
        if {$bx0 > $x0} {
          lappend kept [list $x0 $bx0]
        }
        if {$bx1 < $x1} {
          lappend kept [list $bx1 $x1]
        }
      }
      set spans $kept
    }
    foreach span $spans {
      lappend rows [list {*}$span [$box yMin] [$box yMax] [$row getOrient]]
    }
  }
  return $rows
}

# Row segments that can hold a group, as {x_min x_max y} in DBU, with the
# rows above intersected.
proc spare_row_pairs {block} {
  if {![info exists ::spare_spans_memo]} {
    set ::spare_spans_memo [spare_row_spans $block]
  }
  set rows $::spare_spans_memo
  set by_y [dict create]
  foreach row $rows {
    dict lappend by_y [lindex $row 2] $row
  }
  set pairs {}
  foreach y [lsort -integer [dict keys $by_y]] {
    foreach lower [dict get $by_y $y] {
      lassign $lower x0 x1 y0 y1
      set spans [list [list $x0 $x1]]
      for {set level 1} {$level < $::spare_group_rows} {incr level} {
        set next_y [expr {$y0 + $level * ($y1 - $y0)}]
        set kept {}
        if {[dict exists $by_y $next_y]} {
          foreach span $spans {
            foreach upper [dict get $by_y $next_y] {
              set low [expr {max([lindex $span 0], [lindex $upper 0])}]
              set high [expr {min([lindex $span 1], [lindex $upper 1])}]
              if {$high > $low} {
                lappend kept [list $low $high]
              }
            }
          }
        }
        set spans $kept
      }
      foreach span $spans {
        lappend pairs [list {*}$span $y0]
      }
    }
  }
  return $pairs
}

proc spare_group_masters {flops tie_high} {
  set masters {}
  dict for {master count} $::spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $master $index]
    }
  }
  for {set index 0} {$index < $flops} {incr index} {
    lappend masters [list $::spare_flop $index]
  }
  lappend masters [list $::spare_tie_low 0]
  if {$tie_high} {
    lappend masters [list $::spare_tie_high 0]
  }
  return $masters
}

# Cells are shared out over the group's rows, widest first, so that every
# row holds about the same width.
proc spare_group_layout {db flops tie_high} {
  set cells {}
  foreach entry [spare_group_masters $flops $tie_high] {
    lassign $entry master index
    lappend cells [list $master $index [[$db findMaster $master] getWidth]]
  }
  set cells [lsort -integer -decreasing -index 2 $cells]
  set widths [lrepeat $::spare_group_rows 0]
  set layout {}
  foreach cell $cells {
    set row 0
    for {set candidate 1} {$candidate < $::spare_group_rows} {incr candidate} {
      if {[lindex $widths $candidate] < [lindex $widths $row]} {
        set row $candidate
      }
    }
    lappend layout [list {*}$cell $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
  }
  set width 0
  foreach value $widths {
    set width [expr {max($width, $value)}]
  }
  return [list $width $layout]
}

# nearest free place for a group of the given width to a target point
proc spare_site {pairs width height target_x target_y taken site_width} {
  set target_x [expr {round($target_x)}]
  set target_y [expr {round($target_y)}]
  set best {}
  set best_distance 1e30
  foreach pair $pairs {
    lassign $pair x_min x_max y
    if {$x_max - $x_min < $width} {
      continue
    }
    set x [expr {$target_x - $width / 2}]
    set x [expr {max($x_min, min($x, $x_max - $width))}]
    set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
    set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# One group at x, y (DBU, lower-left of its first row). Gate inputs and the
# flops' D go to the group's tie-low cell, RESET_B to its tie-high cell, SCE
# to the scan enable and CLK to the given clock net. Gate outputs stay open,
# and each flop's Q loads its own SCD until the chains are stitched.
proc spare_group_create {block group x y flops clock_net scan_enable} {
  set db [$block getDb]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [spare_group_layout $db $flops [expr {$flops > 0}]] width layout
  set low [spare_net $block ${group}_lo]
  set high [spare_net $block ${group}_hi]
  set cells {}
  foreach entry $layout {
    lassign $entry master index width_dbu row offset
    set inst [odb::dbInst_create $block [$db findMaster $master] [spare_cell_name $group $master $index]]
    set cell_y [expr {$y + $row * $row_height}]
    set orientation R0
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $cell_y && [$box xMin] <= $x && [$box xMax] >= $x} {
        set orientation [$candidate getOrient]
        break
      }
    }
    $inst setOrient $orientation
    $inst setLocation [expr {$x + $offset}] $cell_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {
          $iterm connect [$block findNet VDD]
        }
        GROUND {
          $iterm connect [$block findNet VSS]
        }
      }
    }
    switch -glob $master {
      sg13g2_tielo {
        [$inst findITerm L_LO] connect $low
        $inst setDoNotTouch 1
      }
      sg13g2_tiehi {
        [$inst findITerm L_HI] connect $high
        $inst setDoNotTouch 1
      }
      sg13g2_sdf* {
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        set scan_q [spare_net $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $scan_q
        [$inst findITerm SCD] connect $scan_q
      }
      sg13g2_antennanp {
        $inst setDoNotTouch 1
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
    lappend cells $inst
  }
  $low setDoNotTouch 1
  if {$flops > 0} {
    $high setDoNotTouch 1
  } else {
    odb::dbNet_destroy $high
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $::spare_group_rows * $row_height}]]
}

proc spare_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# Places groups at the given targets ({name x y flops clock_net shift}, in
# um), skipping those with no free place within the shift, then
# adds gate-only groups named with the fill prefix until every point of every
# row lies within the reach of a group. Returns the groups placed, as
# {name box flops}.
proc spare_groups_place {block targets fill_prefix reach_um scan_enable} {
  set db [$block getDb]
  set units [$db getDbuPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {$::spare_group_rows * $row_height}]
  set pairs [spare_row_pairs $block]
  set placed {}
  set taken {}
  foreach target $targets {
    lassign $target name x y flops clock_net shift
    set width [lindex [spare_group_layout $db $flops [expr {$flops > 0}]] 0]
    set target_x [expr {round($x * $units)}]
    set target_y [expr {round($y * $units)}]
    set site [spare_site $pairs $width $height $target_x $target_y $taken $site_width]
    if {$site eq ""} {
      error "no place for spare group $name near $x $y"
    }
    lassign $site site_x site_y
    if {abs($site_x + $width / 2 - $target_x) + abs($site_y + $height / 2 - $target_y) > $shift * $units} {
      continue
    }
    set box [spare_group_create $block $name {*}$site $flops $clock_net $scan_enable]
    lappend placed [list $name $box $flops]
    lappend taken [spare_keepout $box $units]
  }

  # samples along every row, 5 um apart
  set samples {}
  foreach span [spare_row_spans $block] {
    lassign $span x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x [expr {5 * $units}]} {
      lappend samples [list $x $y]
    }
  }
  set reach [expr {round($reach_um * $units)}]
  set fill 0
  while {1} {
    set open {}
    foreach sample $samples {
      lassign $sample x y
      set covered 0
      foreach group $placed {
        if {[spare_distance $x $y [lindex $group 1]] <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open $sample
      }
    }
    if {[llength $open] == 0} {
      break
    }
    set samples $open
    lassign [lindex $open 0] x y
    set name [format "%s%02d" $fill_prefix $fill]

    # A narrow place, such as the pocket between two macros, takes the
    # group in four rows.
    set chosen {}
    foreach rows {2 4} {
      set ::spare_group_rows $rows
      set width [lindex [spare_group_layout $db 0 0] 0]
      set height [expr {$rows * $row_height}]
      foreach target_x [list [expr {$x + $reach / 2}] $x] {
        set site [spare_site [spare_row_pairs $block] $width $height $target_x $y $taken $site_width]
        if {$site eq ""} {
          continue
        }
        lassign $site site_x site_y
        set box [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $height}]]
        if {[spare_distance $x $y $box] <= $reach} {
          set chosen [list $rows $site]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      set ::spare_group_rows 2
      error "no place for a spare group within reach of [expr {$x / double($units)}] [expr {$y / double($units)}]"
    }
    lassign $chosen rows site
    set ::spare_group_rows $rows
    set box [spare_group_create $block $name {*}$site 0 NULL $scan_enable]
    set ::spare_group_rows 2
    lappend placed [list $name $box 0]
    lappend taken [spare_keepout $box $units]
    incr fill
    if {$fill > 500} {
      error "spare fill did not converge"
    }
  }
  return $placed
}

# groups keep a channel of 10 um free on every side
proc spare_keepout {box units} {
  lassign $box x0 y0 x1 y1
  set gap [expr {10 * $units}]
  return [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
}

proc spare_groups_report {block placed path} {
  set units [[$block getDb] getDbuPerMicron]
  set channel [open $path w]
  set flops 0
  foreach group $placed {
    lassign $group name box count
    lassign $box x0 y0 x1 y1
    puts $channel [format "%s %.2f %.2f %.2f %.2f flops %d" $name \
      [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
      [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] $count]
    incr flops $count
  }
  close $channel
  puts "spares: [llength $placed] groups, $flops flops"
}

# Spare flops are shared out over the chains from the south, at most limit
# each, and each goes into its chain where it adds the least wire.
proc spare_flops_in_chains {chains spares limit} {
  set spares [lsort -integer -index 2 [lsort -integer -index 1 $spares]]
  set chain_count [llength $chains]
  set share [expr {int(ceil([llength $spares] / double($chain_count)))}]
  if {$share > $limit} {
    error "[llength $spares] spare flops give $share a chain, above $limit"
  }
  set result {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    foreach spare [lrange $spares [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
      lassign $spare inst x y
      set best 0
      set best_cost 1e30
      set previous {}
      for {set position 0} {$position <= [llength $order]} {incr position} {
        set next [expr {$position < [llength $order] ? [lindex $order $position] : {}}]
        set cost 0.0
        set before_xy {}
        set after_xy {}
        if {$previous ne ""} {
          set before_xy [lrange [[$previous findITerm Q] getAvgXY] 1 2]
          set cost [expr {$cost + abs([lindex $before_xy 0] - $x) + abs([lindex $before_xy 1] - $y)}]
        }
        if {$next ne ""} {
          set after_xy [lrange [[$next findITerm SCD] getAvgXY] 1 2]
          set cost [expr {$cost + abs([lindex $after_xy 0] - $x) + abs([lindex $after_xy 1] - $y)}]
        }
        if {$before_xy ne "" && $after_xy ne ""} {
          set cost [expr {$cost - abs([lindex $before_xy 0] - [lindex $after_xy 0]) - abs([lindex $before_xy 1] - [lindex $after_xy 1])}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $position
        }
        set previous $next
      }
      set order [linsert $order $best $inst]
    }
    lappend result $order
  }
  return $result
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# staggered grid over a box, in um: rows a pitch apart, every other row offset by half the group pitch
proc spare_lattice {x0 y0 x1 y1 row_pitch group_pitch} {
  set points {}
  set row 0
  for {set y $y0} {$y <= $y1} {set y [expr {$y + $row_pitch}]} {
    set offset [expr {$row % 2 ? $group_pitch / 2.0 : 0.0}]
    for {set x [expr {$x0 + $offset}]} {$x <= $x1} {set x [expr {$x + $group_pitch}]} {
      lappend points [list $x $y]
    }
    incr row
  }
  return $points
}

# a point with a free place for a group of the given width within the shift
proc spare_point_free {block x y flops shift} {
  set db [$block getDb]
  set units [$db getDbuPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {$::spare_group_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  if {![info exists ::spare_pairs_memo]} {
    set ::spare_pairs_memo [spare_row_pairs $block]
  }
  set width [lindex [spare_group_layout $db $flops [expr {$flops > 0}]] 0]
  set target_x [expr {round($x * $units)}]
  set target_y [expr {round($y * $units)}]
  set site [spare_site $::spare_pairs_memo $width $height $target_x $target_y {} $site_width]
  if {$site eq ""} {
    return 0
  }
  lassign $site site_x site_y
  return [expr {abs($site_x + $width / 2 - $target_x) + abs($site_y + $height / 2 - $target_y) <= $shift * $units}]
}

proc spare_box_um {box} {
  set units [[ord::get_db] getDbuPerMicron]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
