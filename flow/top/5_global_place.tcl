source $::env(FLOW_DIR)/load.tcl

# bands
# The dispatcher is held in the south band and the collector and register
# port in the north band, so that the spine keeps its tracks for the buses
# that cross it. The regions are inclusive, so repair and clock buffers may
# still join their loads in a band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_band_top [[[$block findInst u_engine0] getBBox] yMin]
set north_band_bottom [[[$block findInst u_engine2] getBBox] yMax]
set band_units [dict create \
  south_band [list [$core yMin] $south_band_top {^u_dispatcher\.}] \
  north_band [list $north_band_bottom [$core yMax] {^(u_collector|u_reg_port|u_port_reset_sync)\.}]]
dict for {name band} $band_units {
  lassign $band y_min y_max pattern
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $y_min [$core xMax] $y_max
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$name: $members cells"
}

# spare groups, fixed ahead of placement
# Band groups hold two flops each, and the two nearest the register port's
# pins put theirs on reg_clk. Spine and gap groups are gate-only.
lassign [spare_box_um $core] core_x0 core_y0 core_x1 core_y1
set units [[ord::get_db] getDbuPerMicron]
lassign [spare_box_um [[$block findInst u_engine0] getBBox]] e0x0 e0y0 e0x1 e0y1
lassign [spare_box_um [[$block findInst u_engine1] getBBox]] e1x0 e1y0 e1x1 e1y1
lassign [spare_box_um [[$block findInst u_engine2] getBBox]] e2x0 e2y0 e2x1 e2y1
set clock_net [$block findNet clk]
set register_clock_net [$block findNet reg_clk]
set spare_pitch 220.0

set pin_x 0.0
set pins 0
foreach port [$block getBTerms] {
  if {[string match reg_* [$port getName]]} {
    set pin_x [expr {$pin_x + [lindex [$port getFirstPinLocation] 1] / double($units)}]
    incr pins
  }
}
set pin_x [expr {$pin_x / $pins}]
set north [spare_lattice [expr {$core_x0 + 60}] [expr {$e2y1 + 25}] $core_x1 [expr {$core_y1 - 10}] 110.0 $spare_pitch]
set register_points [lrange [lsort -real -index 0 [lmap point $north {
  list [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - ($e2y1 + $core_y1) / 2)}] {*}$point
}]] 0 1]
set register_points [lmap entry $register_points {lrange $entry 1 2}]

set targets {}
set index 0
foreach point $register_points {
  lappend targets [list [format spare_r%02d $index] {*}$point 2 $register_clock_net 30]
  incr index
}
set index 0
foreach point $north {
  if {[lsearch -exact $register_points $point] < 0} {
    lappend targets [list [format spare_n%02d $index] {*}$point 2 $clock_net 30]
    incr index
  }
}
set index 0
foreach point [spare_lattice [expr {$core_x0 + 60}] [expr {$core_y0 + 12}] $core_x1 [expr {$e0y0 - 10}] 33.0 $spare_pitch] {
  lappend targets [list [format spare_s%02d $index] {*}$point 2 $clock_net 30]
  incr index
}
set index 0
for {set y [expr {$e0y0 + 90}]} {$y < $e2y1} {set y [expr {$y + 180}]} {
  lappend targets [list [format spare_p%02d $index] [expr {($e0x1 + $e1x0) / 2}] $y 0 NULL 30]
  incr index
}
set placed [spare_groups_place $block $targets spare_f 100.0 [$block findNet scan_en]]
spare_groups_report $block $placed $::env(REPORT_DIR)/5_spare_groups.txt

global_placement -density $::env(PLACE_DENSITY) -skip_io

# scan chains: one per clock domain and band, each ordered in rows from the edge that holds its ports
set block [ord::get_db_block]
set reg_clk_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  lassign [$inst getLocation] x y
  if {$clocks eq "reg_clk"} {
    lappend reg_clk_flops [list $inst $x $y]
  } elseif {$clocks eq "clk"} {
    lappend clk_flops [list $inst $x $y]
  } else {
    error "scan flop [$inst getName] is clocked by '$clocks'"
  }
}
set row_height [ord::microns_to_dbu 30.0]

proc serpentine {flops row_height from_north} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$from_north} {
    set order [lreverse $order]
  }
  set chain {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend chain {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $chain
}

proc stitch {block chain port} {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # the RTL ties the output low, and synthesis put buffers between the tie and the port, so the
  # whole dead cone goes back to the tie, else the written netlist gives the port a second driver
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set upstream NULL
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master] || [string match sg13g2_buf* $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set upstream [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] != 0} {
      break
    }
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  $scan_out connect $net
  puts "scan_in\[$port\] to scan_out\[$port\]: [llength $chain] flops"
}

# chain 16 takes the clk flops south of the channel between the engine rows, 17 to 20 the rest in four
# slices from west to east, and 21 the reg_clk flops
set channel_middle [expr {([[[$block findInst u_engine0] getBBox] yMax] + [[[$block findInst u_engine2] getBBox] yMin]) / 2}]
set south_flops {}
set north_flops {}
foreach flop $clk_flops {
  if {[lindex $flop 2] < $channel_middle} {
    lappend south_flops $flop
  } else {
    lappend north_flops $flop
  }
}
stitch $block [serpentine $south_flops $row_height 0] 16
set north_flops [lsort -integer -index 1 $north_flops]
set share [expr {int(ceil([llength $north_flops] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [lrange $north_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  stitch $block [serpentine $flops $row_height 1] [expr {17 + $chain}]
}
stitch $block [serpentine $reg_clk_flops $row_height 1] 21

write_db $::env(RESULT_DIR)/5_global_place.odb
