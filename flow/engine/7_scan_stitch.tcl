source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
load_stage $::env(ENGINE_DIR)/6_detail_place.odb
source $::env(FLOW_DIR)/common/layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$db getDbuPerMicron]

# one chain per scan_in port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != $scan_chains} {
  error "$chain_count scan_in ports, the plan has $scan_chains chains"
}

# scan flops by location, spares apart
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {![is_scan_flop $master]} {
    if {![is_synchronizer $inst]} {
      error "[$inst getName] is neither a scan flop nor a synchronizer stage"
    }
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[is_spare $inst]} {
    lappend spare_flops $entry
  } else {
    lappend flops $entry
  }
}
set flop_count [llength $flops]
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# Horizontal stripes of equal count, one per chain from the south. Each
# stripe is walked in bands of alternate direction, starting at the east
# edge where the scan ports are, and an even band count ends it there too.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set y_low [lindex $stripe 0 2]
  set y_high [lindex $stripe end 2]
  set bands [expr {max(2, round(($y_high - $y_low) / ($scan_band_height * $units)))}]
  set bands [expr {$bands + $bands % 2}]
  set band_height [expr {($y_high - $y_low + 1.0) / $bands}]
  set members [dict create]
  foreach flop $stripe {
    dict lappend members [expr {int(([lindex $flop 2] - $y_low) / $band_height)}] $flop
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $members $band]} {
      continue
    }
    set direction [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 [dict get $members $band]] {
      lappend order [lindex $flop 0]
    }
  }
  lappend chains $order
}

set chains [spare_flops_in_chains $chains $spare_flops $spare_chain_limit]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [lindex $chains $chain]]
  if {$length > $chain_limit} {
    error "chain $chain would hold $length flops, above $chain_limit"
  }
}

proc add_buffer {block master_name name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_y {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch
set buffer_x [expr {[[$block getCoreArea] xMax] - 20 * $units}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set buffer [add_buffer $block $scan_in_buffer scan_in_buffer$chain $buffer_x [port_y $port]]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_net$chain]
  [$buffer findITerm X] connect $previous

  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low, and the tie cell gives way to the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [add_buffer $block $scan_out_buffer scan_out_buffer$chain $buffer_x [port_y $port]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
}

# The chains are walked back from the ports through the netlist, so a
# stitching error fails here and not in the shift simulation.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc traces_to_port {net port_name through} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp $through [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}

set failures 0
set wire_um {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst scan_in_buffer$chain] findITerm X] getNet]
  set walked {}
  set previous_xy [list $buffer_x [port_y [$block findBTerm "scan_in\[$chain\]"]]]
  set length 0.0
  while {1} {
    set loads [scan_load $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      puts "scan: FAIL net [$net getName] feeds [llength $loads] SCD pins"
      incr failures
      break
    }
    set inst [lindex $loads 0]
    lappend walked $inst
    lassign [[$inst findITerm SCD] getAvgXY] found x y
    set length [expr {$length + (abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])) / double($units)}]
    set previous_xy [list $x $y]
    set net [[$inst findITerm Q] getNet]
  }
  set last [lindex $walked end]
  set out_buffer [$block findInst scan_out_buffer$chain]
  if {[[[$out_buffer findITerm A] getNet] getName] ne [$net getName]} {
    puts "scan: FAIL chain $chain does not end at scan_out\[$chain\]"
    incr failures
  }
  if {$walked ne [lindex $chains $chain]} {
    puts "scan: FAIL chain $chain walks [llength $walked] flops, not the [llength [lindex $chains $chain]] stitched"
    incr failures
  }
  if {[is_synchronizer $last]} {
    puts "scan: FAIL chain $chain ends on [$last getName]"
    incr failures
  }
  foreach inst $walked {
    if {![traces_to_port [[$inst findITerm CLK] getNet] clk {^sg13g2_(buf|inv_16|slgcp)}]} {
      puts "scan: FAIL [$inst getName] is not clocked from clk"
      incr failures
    }
    if {![traces_to_port [[$inst findITerm SCE] getNet] scan_en {^sg13g2_buf_}]} {
      puts "scan: FAIL [$inst getName] SCE is not on scan_en"
      incr failures
    }
  }
  lappend wire_um $length
}
if {$failures > 0} {
  error "$failures scan chain checks failed"
}

# chain order, for the report and for the shift simulation
set report [open $::env(ENGINE_DIR)/reports/7_scan_chains.txt w]
set listing [open $::env(ENGINE_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tmaster\tx_um\ty_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set spares 0
  foreach inst $order {
    incr spares [is_spare $inst]
  }
  set line [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %d of them spare, %.0f um from pin to pin" \
    $chain $chain $chain [llength $order] $spares [lindex $wire_um $chain]]
  puts $line
  puts $report $line
  set position 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set fields [list $chain $position [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {$x / double($units)}]] [format %.2f [expr {$y / double($units)}]]]
    puts $report "  [join $fields { }]"
    puts $listing [join $fields \t]
    incr position
  }
}
close $report
close $listing
set longest 0
foreach order $chains {
  set longest [expr {max($longest, [llength $order])}]
}
puts "scan: $flop_count flops and [llength $spare_flops] spare flops in $chain_count chains, $longest in the longest"

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
write_stage_reports 7_scan_stitch
save_stage 7_scan_stitch
