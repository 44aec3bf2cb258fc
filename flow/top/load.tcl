set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(ABSTRACT_DIR)/pitta_engine_slow.lib

if {[info exists ::env(INPUT_ODB)]} {
  read_db $::env(INPUT_ODB)
  read_sdc constraints/pitta_idd/flow.sdc
  source $platform/setRC.tcl
  set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
}

# standard cells against the core left free by the engines
proc cell_summary {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] / 1e6}]
  set cells 0
  set flops 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set free [expr {$free - $master_area}]
      continue
    }
    incr cells
    set area [expr {$area + $master_area}]
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
  set summary [open $path w]
  puts $summary [format "cells %d\nflops %d\nbuffers %d\ncell_area_um2 %.0f\nfree_area_um2 %.0f\nutilization %.3f" \
    $cells $flops $buffers $area $free [expr {$area / $free}]]
  close $summary
  puts [exec cat $path]
}
source $::env(FLOW_DIR)/bands.tcl
source $::env(FLOW_DIR)/../common/spares.tcl

# spare cells are dont_touch, and their supplies are connected when they are made
suppress_message ODB 383
