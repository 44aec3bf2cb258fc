set lines {}
set failures {}

proc note {text} {
  lappend ::lines $text
}

proc fail {reason} {
  lappend ::failures $reason
}

proc finish {} {
  if {[llength $::failures] == 0} {
    lappend ::lines "spare_report: PASS $::verdict"
  }
  foreach reason $::failures {
    lappend ::lines "spare_report: FAIL $reason"
  }
  set text [join $::lines \n]
  puts $text
  if {[info exists ::report_path]} {
    if {[catch {
      file mkdir [file dirname $::report_path]
      set channel [open $::report_path w]
      puts $channel $text
      close $channel
    } message]} {
      puts "spare_report: FAIL cannot write $::report_path: $message"
      exit 1
    }
  }
  exit [expr {[llength $::failures] > 0}]
}

# inputs
if {![info exists ::env(SPARE_REPORT)] || $::env(SPARE_REPORT) eq ""} {
  fail "SPARE_REPORT is not set"
} else {
  set report_path $::env(SPARE_REPORT)
}
set reach_um 110
if {[info exists ::env(SPARE_REACH_UM)] && $::env(SPARE_REACH_UM) ne ""} {
  set reach_um $::env(SPARE_REACH_UM)
}
if {![string is double -strict $reach_um] || $reach_um <= 0} {
  fail "SPARE_REACH_UM '$reach_um' is not a positive distance in um"
}
if {![info exists ::env(SPARE_DB)] || $::env(SPARE_DB) eq ""} {
  fail "SPARE_DB is not set"
} elseif {![file readable $::env(SPARE_DB)]} {
  fail "missing input $::env(SPARE_DB)"
}
if {[llength $failures] > 0} {
  finish
}
set path $::env(SPARE_DB)
if {[catch {read_db $path} message]} {
  fail "cannot read $path: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$path holds no block"
  finish
}
set units [[ord::get_db] getDbuPerMicron]
set um2 [expr {double($units) * $units}]
set reach [expr {round($reach_um * $units)}]

set kinds {inv_2 nand2_2 nor2_2 a21oi_1 o21ai_1 mux2_1 xor2_1 buf_4 dlygate4sd3_1 antennanp sdfrbpq_1 tielo tiehi}
set letter_names {
  g grid
  c {channel-store channel}
  n {north band}
  s {south band}
  p spine
  r {register port}
  f {reach gap}
}
set register_pattern {^sg13g2_(s?df|dl[hl])}
set tree_pattern {^(clkbuf|delaybuf|clkload)}

proc area_um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / $::um2}]
}

# cells by role
set groups [dict create]
set spare_masters [dict create]
set spare_area 0.0
set spare_flops {}
set unparsed {}
set unplaced_spares 0
set logic {}
set unplaced_logic 0
set cell_area 0.0
set macros {}
set tree_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [$master isFiller] || [regexp {^sg13g2_(fill|decap)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match spare_* $name]} {
    if {![regexp {^(spare_([a-z])[0-9]{2})_(.+)_[0-9]+$} $name -> group letter kind]
        || $kind ni $kinds || $master_name ne "sg13g2_$kind" || ![dict exists $letter_names $letter]} {
      lappend unparsed "$name ($master_name)"
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced_spares
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
      dict set groups $group $letter
      set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach counted {sdfrbpq_1 tielo tiehi} {
        set group_count($group,$counted) 0
      }
    }
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    if {$kind in {sdfrbpq_1 tielo tiehi}} {
      incr group_count($group,$kind)
    }
    if {$kind eq "sdfrbpq_1"} {
      lappend spare_flops [list $inst $group]
    }
    dict incr spare_masters $master_name
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  if {[regexp $tree_pattern $name]} {
    lappend tree_cells $inst
  }
  if {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] || ![string match CORE* $type]
      || [regexp {^sg13g2_.*tap} $master_name]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced_logic
    continue
  }
  set register [regexp $register_pattern $master_name]
  set box [$inst getBBox]
  lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $register]
}

if {[llength $unparsed] > 0} {
  fail "[llength $unparsed] cells named spare_* do not read as spare_<letter><NN>_<kind>_<k>, first [lindex $unparsed 0]"
}
if {$unplaced_spares > 0} {
  fail "$unplaced_spares spare cells are not placed"
}
if {$unplaced_logic > 0} {
  fail "$unplaced_logic logic cells are not placed, their reach is unknown"
}

note "spare report: [$block getName] in $path"
note ""

# groups by letter
note "groups"
set full_total 0
foreach letter [dict keys $letter_names] {
  set count 0
  set full 0
  dict for {group group_letter} $groups {
    if {$group_letter eq $letter} {
      incr count
      incr full [expr {$group_count($group,sdfrbpq_1) > 0}]
    }
  }
  if {$count == 0} {
    continue
  }
  incr full_total $full
  note [format "  %s %-22s %4d groups, %3d full, %3d gate-only" $letter [dict get $letter_names $letter] \
    $count $full [expr {$count - $full}]]
}
note [format "  %-24s %4d groups, %3d full, %3d gate-only" all [dict size $groups] $full_total \
  [expr {[dict size $groups] - $full_total}]]

# ties and flop pins
foreach group [dict keys $groups] {
  if {$group_count($group,tielo) != 1} {
    fail "$group holds $group_count($group,tielo) tie-low cells"
  }
  if {$group_count($group,sdfrbpq_1) > 0 && $group_count($group,tiehi) != 1} {
    fail "$group holds $group_count($group,sdfrbpq_1) spare flops and $group_count($group,tiehi) tie-high cells"
  }
}
set clock_nets [dict create]
foreach entry $spare_flops {
  lassign $entry inst group
  foreach {pin wanted} [list D ${group}_lo RESET_B ${group}_hi SCE {} CLK {}] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has $pin open"
    } elseif {$wanted ne "" && [$net getName] ne $wanted} {
      fail "[$inst getName] has $pin on [$net getName], not on $wanted"
    } elseif {$pin eq "CLK"} {
      dict incr clock_nets [$net getName]
    }
  }
}
note ""

# cells by master
note "cells by master"
foreach master [lsort [dict keys $spare_masters]] {
  note [format "  %-22s %5d" $master [dict get $spare_masters $master]]
}
note [format "  %-22s %5d" all [tcl::mathop::+ 0 {*}[dict values $spare_masters]]]
note ""

# clock tree of the spare flops
proc tree_cone {inst} {
  if {[dict exists $::cone $inst]} {
    return [dict get $::cone $inst]
  }
  dict set ::cone $inst none
  set status none
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set status [cone_merge $status [net_cone [$iterm getNet]]]
  }
  dict set ::cone $inst $status
  return $status
}

proc net_cone {net} {
  set status none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      set status other
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp $::tree_pattern [$load getName]]} {
      set status [cone_merge $status [tree_cone $load]]
    } elseif {[string match spare_* [$load getName]] && [regexp $::register_pattern [[$load getMaster] getName]]} {
      set status [cone_merge $status spare]
    } else {
      set status other
    }
  }
  return $status
}

proc cone_merge {first second} {
  if {$first eq "other" || $second eq "other"} {
    return other
  }
  if {$first eq "spare" || $second eq "spare"} {
    return spare
  }
  return none
}

# A dummy load has no fanout of its own, so it goes with the net it loads.
set cone [dict create]
set tree_counts [dict create clkbuf 0 delaybuf 0 clkload 0]
set tree_area 0.0
foreach inst $tree_cells {
  set status [tree_cone $inst]
  if {$status eq "none"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set status [cone_merge $status [net_cone [$iterm getNet]]]
      }
    }
  }
  if {$status eq "spare"} {
    regexp $tree_pattern [$inst getName] -> prefix
    dict incr tree_counts $prefix
    set tree_area [expr {$tree_area + [area_um2 [$inst getMaster]]}]
  }
}
set spare_only_nets 0
foreach net_name [dict keys $clock_nets] {
  incr spare_only_nets [expr {[net_cone [$block findNet $net_name]] eq "spare"}]
}
note "clock tree of the spare flops (clkbuf_*, delaybuf_*, clkload* cells whose whole fanout cone ends at spare flops)"
note [format "  %d clock buffers, %d delay buffers, %d dummy loads, %.1f um2" [dict get $tree_counts clkbuf] \
  [dict get $tree_counts delaybuf] [dict get $tree_counts clkload] $tree_area]
note [format "  %d spare flops on %d clock nets, %d of them with spare flops only" [llength $spare_flops] \
  [dict size $clock_nets] $spare_only_nets]
note ""

# free core area
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return [expr {$area / $::um2}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
set kept_out {}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
  set box [$inst getBBox]
  lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" || [$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  incr keep_outs
  set box [$blockage getBBox]
  lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clipped {}
foreach box $kept_out {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set blocked_area [union_area $clipped]
set free_area [expr {$core_area - $blocked_area}]
set flow_free [expr {$core_area - $macro_area}]
if {$free_area <= 0 || $flow_free <= 0} {
  fail "no free core area"
  finish
}

note "area"
note [format "  spare cells %.1f um2, %.2f%% of %.1f um2 of standard cells (fill and decap left out)" \
  $spare_area [expr {100.0 * $spare_area / max($cell_area, 1e-9)}] $cell_area]
note [format "  with their clock-tree cells %.1f um2, %.2f%%" [expr {$spare_area + $tree_area}] \
  [expr {100.0 * ($spare_area + $tree_area) / max($cell_area, 1e-9)}]]
note ""
note "utilization (standard cells without fill and decap over the core less every macro and its hard keep-out, clipped to the core)"
note [format "  core %.1f um2, %d macros and %d keep-outs %.1f um2, free %.1f um2" $core_area [llength $macros] \
  $keep_outs $blocked_area $free_area]
note [format "  with spares %.4f, without spares %.4f, without spares and their clock-tree cells %.4f" \
  [expr {$cell_area / $free_area}] [expr {($cell_area - $spare_area) / $free_area}] \
  [expr {($cell_area - $spare_area - $tree_area) / $free_area}]]
note [format "  over the core less macro area only (the stage reports' figure): with spares %.4f, without %.4f" \
  [expr {$cell_area / $flow_free}] [expr {($cell_area - $spare_area) / $flow_free}]]
note ""

# nearest group, from buckets one reach wide
if {[dict size $groups] == 0} {
  fail "no spare group in $path"
  finish
}
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set bucket [expr {max($reach, 1)}]
set columns [expr {[$die dx] / $bucket + 1}]
set bucket_rows [expr {[$die dy] / $bucket + 1}]
set buckets [dict create]
foreach group [dict keys $groups] {
  lassign $group_box($group) x0 y0 x1 y1
  set first_column [expr {max(0, ($x0 - $origin_x) / $bucket)}]
  set last_column [expr {min($columns - 1, ($x1 - $origin_x) / $bucket)}]
  set first_row [expr {max(0, ($y0 - $origin_y) / $bucket)}]
  set last_row [expr {min($bucket_rows - 1, ($y1 - $origin_y) / $bucket)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      dict lappend buckets $column,$row [list $x0 $y0 $x1 $y1 $group]
    }
  }
}
set rings [expr {max($columns, $bucket_rows)}]

proc nearest_group {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - $::origin_x) / $::bucket))}]
  set row [expr {min($::bucket_rows - 1, max(0, ($y - $::origin_y) / $::bucket))}]
  set best 1e30
  set best_group {}
  for {set ring 0} {$ring <= $::rings} {incr ring} {
    set keys {}
    if {$ring == 0} {
      lappend keys $column,$row
    } else {
      for {set step -$ring} {$step <= $ring} {incr step} {
        lappend keys [expr {$column + $step}],[expr {$row - $ring}] [expr {$column + $step}],[expr {$row + $ring}]
      }
      for {set step [expr {1 - $ring}]} {$step < $ring} {incr step} {
        lappend keys [expr {$column - $ring}],[expr {$row + $step}] [expr {$column + $ring}],[expr {$row + $step}]
      }
    }
    foreach key $keys {
      if {![dict exists $::buckets $key]} {
        continue
      }
      foreach entry [dict get $::buckets $key] {
        lassign $entry x0 y0 x1 y1 group
        set distance [expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) + ($y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}]
        if {$distance < $best} {
          set best $distance
          set best_group $group
        }
      }
    }
    # a group outside this ring lies at least a ring of buckets away
    if {$best <= $ring * $::bucket} {
      break
    }
  }
  return [list $best $best_group]
}

set start [clock milliseconds]
foreach set_name {logic registers} {
  set reach_count($set_name) 0
  set reach_sum($set_name) 0.0
  set reach_worst($set_name) -1
}
set beyond {}
foreach cell $logic {
  lassign $cell name x y register
  lassign [nearest_group $x $y] distance group
  foreach set_name [expr {$register ? {logic registers} : {logic}}] {
    incr reach_count($set_name)
    set reach_sum($set_name) [expr {$reach_sum($set_name) + $distance}]
    if {$distance > $reach_worst($set_name)} {
      set reach_worst($set_name) $distance
      set worst_name($set_name) $name
      set worst_group($set_name) $group
    }
  }
  if {$distance > $reach} {
    lappend beyond [list $name $distance $group $x $y]
  }
}
set search_ms [expr {[clock milliseconds] - $start}]

note "reach (Manhattan, from each cell's centre to the nearest group's bounding box, 0 inside; limit $reach_um um)"
note "  logic cells are all standard cells but fill, decap, taps, physical-only cells and the spares, antenna diodes included"
foreach {set_name label} {logic {logic cells} registers {registers (flops and latches)}} {
  if {$reach_count($set_name) == 0} {
    note "  $label: none placed"
    continue
  }
  note [format "  %s: %d placed, worst %.2f um (%s, nearest %s), mean %.2f um" $label $reach_count($set_name) \
    [expr {$reach_worst($set_name) / double($units)}] $worst_name($set_name) $worst_group($set_name) \
    [expr {$reach_sum($set_name) / $reach_count($set_name) / $units}]]
}
# Global placement leaves cells over the SRAM keep-outs and under partial
# blockages, which legalization clears, so such cells are flagged apart.
set blocked_boxes $kept_out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc over_blockage {x y} {
  foreach box $::blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set covered 0
foreach entry $beyond {
  incr covered [over_blockage {*}[lrange $entry 3 4]]
}
note [format "  %d logic cells beyond %s um, %d of them over a macro or a blockage; nearest-group search %d ms" \
  [llength $beyond] $reach_um $covered $search_ms]
foreach entry [lrange [lsort -integer -decreasing -index 1 $beyond] 0 9] {
  lassign $entry name distance group x y
  note [format "    %s %.2f um from %s%s" $name [expr {$distance / double($units)}] $group \
    [expr {[over_blockage $x $y] ? ", over a macro or a blockage" : ""}]]
}
note ""

if {$reach_count(logic) == 0} {
  fail "no placed logic cell in $path"
}
if {[llength $beyond] > 0} {
  lassign [lindex [lsort -integer -decreasing -index 1 $beyond] 0] name distance group
  fail [format "%d logic cells more than %s um from a spare group, worst %s at %.2f um" [llength $beyond] \
    $reach_um $name [expr {$distance / double($units)}]]
}
set verdict [format "%d groups, %d spare cells, %d logic cells within %s um of a group" [dict size $groups] \
  [tcl::mathop::+ 0 {*}[dict values $spare_masters]] $reach_count(logic) $reach_um]
finish
