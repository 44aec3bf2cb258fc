# Hand-off views of one level, written by OpenSTA from the final netlist and its extracted parasitics:
# WRITE=sdc writes the constraints of MODE as they stand once the tree is built (every reference pin of the
# port budgets resolved, at every corner), WRITE=lib the timing model at CORNER, one corner a session,
# because a session with several corners loaded writes the slow clock-to-output into the fast view.
set root [file dirname [file dirname [file normalize [info script]]]]

proc finish {verdict message} {
  puts "handoff_views: $verdict $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {LEVEL WRITE NETLIST SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish FAIL "$name is not set"
  }
}
set level $::env(LEVEL)
set write $::env(WRITE)
if {$level ni {pitta_engine pitta_idd} || $write ni {sdc lib}} {
  finish FAIL "LEVEL $level or WRITE $write unknown"
}
if {$write eq "lib"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow typ fast}
}
set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# libraries of each corner: the cells, then the memories (engine) or the engine's models (top)
set libraries [dict create]
foreach corner $corners {
  dict lappend libraries $corner $platform_lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
}
if {$level eq "pitta_engine"} {
  set column [dict create slow 4 typ 5 fast 6]
  set channel [open $::env(MEMORIES)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 7} {
      foreach corner $corners {
        dict lappend libraries $corner [lindex $line [dict get $column $corner]]
      }
    }
  }
  close $channel
} else {
  foreach corner $corners {
    dict lappend libraries $corner $::env(ENGINE_VIEWS)/pitta_engine_$corner.lib
  }
}

set inputs [list $::env(NETLIST)]
foreach corner $corners {
  lappend inputs {*}[dict get $libraries $corner] [string map [list % $corner] $::env(SPEF)]
}
foreach path $inputs {
  if {![file readable $path]} {
    finish FAIL "missing input $path"
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  finish FAIL "$level does not link"
}
foreach corner $corners {
  read_spef -corner $corner [string map [list % $corner] $::env(SPEF)]
}

set ::clock_tree_built 1
file mkdir [file dirname $::env(OUT)]
if {$write eq "sdc"} {
  source $root/constraints/$level/$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(OUT)
} else {
  # The flow's constraints, with the scan enable free and the clock ports undriven, as the engine's own
  # views are written.
  set ::clock_port_driven 0
  source $root/constraints/$level/flow.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(OUT)
}
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  finish FAIL "$::env(OUT) not written"
}
finish PASS "$write of $level written to $::env(OUT)"
