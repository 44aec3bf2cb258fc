set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_db $::env(ENGINE_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# memories from the release list, whose columns are name, lef, gds, verilog, slow, typ and fast
set memory_column [dict get {slow 4 typ 5 fast 6} $corner]
set memory_list [open $::env(MEMORIES)]
set memory_views [dict create]
foreach line [split [read $memory_list] "\n"] {
  if {[llength $line] == 7} {
    dict set memory_views [lindex $line 0] [lindex $line $memory_column]
  }
}
close $memory_list
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[dict exists $memory_views $master]} {
    read_liberty [dict get $memory_views $master]
  }
}

# scan_en stays free so that the top's shift mode times the chains into the engine, and the clock port has no
# driving cell because write_timing_model would add its delay to every arc
set clock_port_driven 0
source $platform/setRC.tcl

# A routed engine comes with extracted parasitics for each corner beside its
# database, and its tree is propagated. They are read ahead of the SDC,
# whose port budgets count from the mean clock arrival.
set spef [file rootname $::env(ENGINE_ODB)]_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set clock_tree_built 1
  read_sdc constraints/pitta_engine/flow.sdc
} else {
  read_sdc constraints/pitta_engine/flow.sdc
  estimate_parasitics -placement
}

report_checks -path_delay max -format end -group_path_count 5
set model $::env(ABSTRACT_DIR)/pitta_engine_$corner.lib
write_timing_model -library_name pitta_engine_$corner -cell_name pitta_engine $model

# Before the engine has a clock tree, write_timing_model takes the insertion from its unbuffered clock nets
# (near 28 ns at the slow corner), and a top timed with ideal clocks then moves every engine output that much
# earlier. The insertion is set to zero until the tree is built, to match the engine's own ideal clocks.
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  set channel [open $model r]
  set lines [split [read $channel] "\n"]
  close $channel
  set insertion 0
  set channel [open $model w]
  foreach line $lines {
    if {[string match "*clock_tree_path;*" $line]} {
      set insertion 6
    } elseif {$insertion > 0} {
      regsub {values\("[^"]*"\)} $line {values("0.00000")} line
      incr insertion -1
    }
    puts $channel $line
  }
  close $channel
}

# The top's tree builder balances an engine's clock pin to the max_clock_tree_path of its model, which is
# the engine's latest register, and the top's registers were then clocked 0.4 to 0.6 ns after the engine's
# mean register at the slow corner. A flat view counts the port budgets from the mean over both levels, so
# the ports' first registers missed hold there. The copy of the model that only the top's tree stage reads
# carries the engine's mean register arrival from its clock port in max_clock_tree_path instead; its arcs
# are those of the model.
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  set mean 0.0
} else {
  set mean [mean_clock_arrival clk]
}
set channel [open $model r]
set lines [split [read $channel] "\n"]
close $channel
file mkdir $::env(ABSTRACT_DIR)/tree
set channel [open $::env(ABSTRACT_DIR)/tree/pitta_engine_$corner.lib w]
set replaced 0
set insertion 0
set copy {}
foreach line $lines {
  if {[regexp {^  comment *: "";$} $line]} {
    set line "  comment : \"the top's tree stage only: max_clock_tree_path is the mean register arrival\";"
  } elseif {[string match "*max_clock_tree_path;*" $line]} {
    set insertion 6
  } elseif {$insertion > 0} {
    if {[regsub {values\("[^"]*"\)} $line [format {values("%.5f")} $mean] line]} {
      incr replaced
    }
    incr insertion -1
  }
  lappend copy $line
}
puts -nonewline $channel [join $copy "\n"]
close $channel
if {$replaced != 2} {
  error "engine_model: $replaced max_clock_tree_path values replaced in the tree stage's copy, not 2"
}
puts [format "engine_model: %s mean register clock arrival %.3f ns, written as max_clock_tree_path of tree/pitta_engine_%s.lib" \
  $corner $mean $corner]
