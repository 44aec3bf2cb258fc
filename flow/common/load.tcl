set common_dir [file dirname [file normalize [info script]]]
source $common_dir/kit.tcl
source $common_dir/memories.tcl
source $common_dir/scan.tcl
source $common_dir/report.tcl
source $common_dir/spares.tcl
source $common_dir/clock_sinks.tcl

set_thread_count $::env(THREADS)

# spare cells are dont_touch, and their supplies are connected when they are made
suppress_message ODB 383
set memories [read_memory_list $::env(MEMORIES)]

proc used_memories {block} {
  set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $used [$master getName]] < 0} {
      lappend used [$master getName]
    }
  }
  return $used
}

proc box_um {box} {
  set units [[ord::get_db] getDbuPerMicron]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

proc read_libraries {names} {
  read_liberty $::cell_lib(slow)
  foreach name $names {
    if {![dict exists $::memories $name]} {
      error "macro $name is not in the release memory list"
    }
    read_liberty [dict get $::memories $name slow]
  }
}

proc read_constraints {} {
  read_sdc $::env(ENGINE_SDC)
  source $::rc_file
  set_dont_use $::dont_use_place
}

proc load_stage {odb} {
  read_db $odb
  read_libraries [used_memories [ord::get_db_block]]
  read_constraints
}

proc save_stage {stage} {
  write_db $::env(ENGINE_DIR)/$stage.odb
  write_verilog $::env(ENGINE_DIR)/$stage.v
}
