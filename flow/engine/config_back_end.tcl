set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corners {slow fast}

# scan stitching
set scan_in_buffer sg13g2_buf_2
set scan_out_buffer sg13g2_buf_4
set scan_band_height 30.24

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_sink_reach 150
set read_capture_reach 150
set clock_sink_buffer sg13g2_buf_4
set sram_clock_advance 0.3
set setup_margin 0.1
set hold_margin 0.08
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 15
set route_end_iteration 64

# fill, with no decap cells, whose Metal1 breaks M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
# The kit's extraction rules are nominal. Slow and fast scale the capacitance
# by the spread of the kit's other rule sets, as sign-off does.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc load_corners {odb} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::cell_lib($corner)
  }
  read_db $odb
  foreach name [used_memories [ord::get_db_block]] {
    foreach corner $::corners {
      read_liberty -corner $corner [dict get $::memories $name $corner]
    }
  }
  read_constraints
  read_slow_rc
}

# The slow extraction scales the kit's nominal capacitance by 1.12, and the
# estimates of the slow corner are scaled alike, so that repair before the
# extraction sees the wire load of sign-off. The fast corner stays nominal:
# scaled by 0.88 at the route, hold repair put a delay cell on ld_valid at
# the port, which cost load_wr_slot_reg 0.5 ns of setup.
proc read_slow_rc {} {
  set scale [dict get $::capacitance_scale slow]
  set channel [open $::rc_file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(set_layer_rc|set_wire_rc) (.*) -capacitance (\S+)$} $line -> command options capacitance]} {
      $command {*}$options -capacitance [expr {$capacitance * $scale}] -corner slow
    }
  }
  close $channel
}

# The tree's arrivals move every port budget, so the SDC is read again once
# the tree exists (sdc.tcl then propagates the clocks).
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(ENGINE_SDC)
  set_propagated_clock [all_clocks]
}

proc count_masters {block pattern} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
