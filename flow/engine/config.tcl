set design pitta_engine

# floorplan targets
set utilization 0.53
set utilization_tolerance 0.01
set core_aspect 1.10
set aspect_limits {1.0 1.5}
set die_margin_x 10.08
set die_margin_y 11.34

# macro channels and keep-outs
set macro_channel 40.0
# With 4 um, the default-script netlist overflowed global routing at the east
# end of the store channel (41 gcells), where cells sat against the SRAM edges.
set macro_halo 10.0
set channel_density 50

# pins
set pin_layer Metal3
set pin_groups {
  ld  {0.05 0.44}
  mid {0.45 0.55}
  dec {0.56 0.95}
}

# scan
set scan_chains 4
set chain_limit 1250

# placement
set place_density 0.65

# spare groups
set spare_row_pitch 110.0
set spare_group_pitch 220.0
set spare_channel_pitch 200.0
set spare_shift 30.0
set spare_reach 100.0
set spare_flop_limit 48
set spare_chain_limit 12

# role, name pattern, master and orientation of each macro
set macro_plan {
  slot0 {u_channel_store[./]u_slot0$} RM_IHPSG13_2P_512x32_c2_bm_bist R0
  slot1 {u_channel_store[./]u_slot1$} RM_IHPSG13_2P_512x32_c2_bm_bist MX
  bank0 {u_bank0[./]u_macro$}         RM_IHPSG13_2P_512x16_c2_bm_bist R0
  bank1 {u_bank1[./]u_macro$}         RM_IHPSG13_2P_512x16_c2_bm_bist R0
  bank2 {u_bank2[./]u_macro$}         RM_IHPSG13_2P_512x16_c2_bm_bist MX
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc find_macro {block pattern master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "[$inst getName] is a [[$inst getMaster] getName], expected $master_name"
  }
  return $inst
}

# Lower-left corners in um. The channel store stacks at the south-west with
# its pin edges facing across one channel, and bank 2 sits one channel east of
# slot 1. Banks 0 and 1 share the north edge west of the demapper, so that the
# high half of their pin edges is the nearer one, and the north-east corner
# stays free for the decision logic at the dec_ pins.
proc macro_sites {block} {
  set core [$block getCoreArea]
  set units [[$block getDb] getDbuPerMicron]
  set x0 [expr {[$core xMin] / double($units)}]
  set y0 [expr {[$core yMin] / double($units)}]
  set y1 [expr {[$core yMax] / double($units)}]
  set db [$block getDb]
  set wide [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
  set narrow [$db findMaster RM_IHPSG13_2P_512x16_c2_bm_bist]
  set wide_width [expr {[$wide getWidth] / double($units)}]
  set height [expr {[$wide getHeight] / double($units)}]
  set narrow_height [expr {[$narrow getHeight] / double($units)}]

  set narrow_width [expr {[$narrow getWidth] / double($units)}]
  set east_x [expr {$x0 + [snap [expr {$wide_width + $::macro_channel}] $::site_width]}]
  set north_x [expr {$x0 + [snap [expr {$narrow_width + $::macro_channel}] $::site_width]}]
  set slot0_y [expr {$y0 + [snap [expr {$height + $::macro_channel}] $::row_height]}]
  set north_y [expr {$y1 - $narrow_height}]
  return [dict create \
    slot1 [list $x0 $y0] \
    slot0 [list $x0 $slot0_y] \
    bank2 [list $east_x $y0] \
    bank0 [list $x0 $north_y] \
    bank1 [list $north_x $north_y]]
}
