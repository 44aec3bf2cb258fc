set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corners {slow fast}
set report_dir $::env(REPORT_DIR)
set result_dir $::env(RESULT_DIR)
source $::env(FLOW_DIR)/bands.tcl
source $::env(FLOW_DIR)/../common/clock_sinks.tcl
set_thread_count $::env(THREADS)

# spare cells are dont_touch, and their supplies were connected when they were made
suppress_message ODB 383

# clock tree, with the kit's fanout limit of 8 on the leaves
set branch_root_buffer sg13g2_buf_4
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set clock_sink_reach 150
set clock_sink_buffer sg13g2_buf_4
set tree_displacement {1500 800}

# repair
set setup_margin 0.05
set hold_margin 0.05
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Repair gets no sg13g2_buf_1: on the collector's long read nets its slews
# of 0.5 to 0.8 ns cost 0.6 ns of setup once the layout was extracted.
set dont_use_cells {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# routing
set signal_layers {Metal2 Metal5}
# Metal2 keeps most of its tracks, because the spine needs them for the
# buses that climb it. At 0.3 the spine overflowed by 108 and at 0.4 by
# 3,252 after 20 passes.
set layer_adjustments {Metal2 0.20 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 15
set route_end_iteration 64

# fill, with no decap cells, whose Metal1 breaks M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
# The kit's rules are nominal, so slow and fast scale the capacitance by the
# spread of its other rule sets, as sign-off does.
set extraction_rules $platform/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The tree stage reads the engines' models from tree/, whose copies differ
# only in max_clock_tree_path (flow/top/engine_model.tcl).
proc load_stage {odb {tree_built 1} {views .}} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner [dict get $::cell_lib $corner]
    read_liberty -corner $corner [file join $::env(ABSTRACT_DIR) $views pitta_engine_$corner.lib]
  }
  read_db $odb
  source $::platform/setRC.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  set_dont_use $::dont_use_cells
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/pitta_idd/flow.sdc
}

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again whenever the tree or its parasitics change.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc constraints/pitta_idd/flow.sdc
  set_propagated_clock [all_clocks]
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc stage_timing {stage} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s: %s setup worst %.3f ns tns %.3f ns, hold worst %.3f ns tns %.3f ns" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  return [join $lines "\n"]
}

# engine clock pins against the band registers, at every corner
proc insertion_of {corner} {
  set channel [open $::env(ABSTRACT_DIR)/pitta_engine_$corner.lib r]
  set lines [split [read $channel] "\n"]
  close $channel
  set insertion {}
  set kind ""
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
      dict lappend insertion $kind $value
      if {[llength [dict get $insertion $kind]] == 2} {
        set kind ""
      }
    }
  }
  foreach kind {min max} {
    if {![dict exists $insertion $kind]} {
      error "no ${kind}_clock_tree_path in pitta_engine_$corner.lib"
    }
    dict set insertion $kind [expr {[tcl::mathop::+ {*}[dict get $insertion $kind]] / 2.0}]
  }
  # the mean register arrival, from the tree stage's copy of the model
  set channel [open $::env(ABSTRACT_DIR)/tree/pitta_engine_$corner.lib r]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $text -> mean]} {
    error "no max_clock_tree_path in tree/pitta_engine_$corner.lib"
  }
  dict set insertion mean $mean
  return $insertion
}

proc clock_figures {stage} {
  set path $::report_dir/${stage}_clock.txt
  report_clock_skew -setup -digits 3 > $path
  report_clock_latency -digits 3 >> $path
  lassign [::clock_arrival::measure clk] name registers means
  set lines {}
  foreach corner $::corners {
    set low 1e9
    set high -1e9
    dict for {pin times} $registers {
      set time [expr {[dict get $times $corner] * 1e9}]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set mean [expr {[dict get $means $corner] * 1e9}]
    lappend lines [format "%s: %s band registers %.3f ns mean, %.3f to %.3f ns, %d registers" \
      $stage $corner $mean $low $high [dict size $registers]]
    set insertion [insertion_of $corner]
    foreach engine [get_cells -filter "ref_name == pitta_engine" *] {
      set pin [get_pins [get_full_name $engine]/clk]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set arrival [expr {[dict get $found clk $corner] * 1e9}]
      set internal [expr {$arrival + [dict get $insertion mean]}]
      lappend lines [format "%s: %s %s clk pin %.3f ns, insertion %.3f to %.3f ns, registers %.3f ns mean, %+.3f ns from the band" \
        $stage $corner [get_full_name $engine] $arrival [dict get $insertion min] [dict get $insertion max] \
        $internal [expr {$internal - $mean}]]
    }
  }
  set channel [open $path a]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc stage_reports {stage} {
  set reports $::report_dir
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/${stage}_hold.txt
  report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 \
    >> $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel [stage_timing $stage]
  close $channel
  puts [stage_timing $stage]
  cell_summary $reports/${stage}_cells.txt
}

proc save_stage {stage} {
  write_db $::result_dir/$stage.odb
}

# standard cells against the core left free by the engines
proc cell_summary {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] / 1e6}]
  set cells 0
  set area 0.0
  set counts [dict create flops 0 buffers 0 clock_buffers 0 delay_cells 0 antenna_diodes 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set master_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set free [expr {$free - $master_area}]
      continue
    }
    if {[string match sg13g2_fill_* $name]} {
      dict incr counts fill
      continue
    }
    incr cells
    set area [expr {$area + $master_area}]
    switch -glob -- $name {
      sg13g2_*df* { dict incr counts flops }
      sg13g2_buf_* { dict incr counts buffers }
      sg13g2_dlygate* { dict incr counts delay_cells }
      sg13g2_antennanp { dict incr counts antenna_diodes }
    }
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      dict incr counts clock_buffers
    }
  }
  set summary [open $path w]
  puts $summary [format "cells %d\ncell_area_um2 %.0f\nfree_area_um2 %.0f\nutilization %.3f" \
    $cells $area $free [expr {$area / $free}]]
  dict for {key value} $counts {
    puts $summary "$key $value"
  }
  close $summary
  puts [exec cat $path]
}
