# The tree builder hangs some registers on an upper branch up to 250 um away,
# and the slew at the end of that wire breaks the clock pin limit. Such
# registers get a buffer beside them, shared by the ones close together. A
# register on a branch that also feeds tree buffers gets one however near it
# is, because the slew it sees is that of the whole branch: a read register
# pulled 138 um from a level-3 buffer whose net spans 1,040 um read 129 ps.
# Buffering the far sinks makes such branches of their neighbours, so the
# search runs again.
# Clock gates are left alone, because a buffer ahead of the engine decoder's
# gate delays most registers and moves the port budgets by 0.4 ns.
proc buffer_far_clock_sinks {block reach master {branches 1}} {
  set units [[$block getDb] getDbuPerMicron]
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set far [dict create]
    foreach inst [$block getInsts] {
      set clock_pin [$inst findITerm CLK]
      if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set net [$clock_pin getNet]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set upper 0
      foreach load [expr {$branches ? [$net getITerms] : {}}] {
        if {[$load isInputSignal] && [regexp {^(clkbuf|delaybuf)_} [[$load getInst] getName]]} {
          set upper 1
          break
        }
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$clock_pin getAvgXY] found x y
      if {$upper || abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
        dict lappend far [$net getName] [list $clock_pin $x $y]
      }
    }
    dict for {net_name sinks} $far {
      while {[llength $sinks] > 0} {
        lassign [lindex $sinks 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $sinks {
          lassign $sink pin x y
          if {[llength $group] < $::clock_cluster_size && abs($x - $first_x) + abs($y - $first_y) < $::clock_cluster_diameter * $units} {
            lappend group $sink
          } else {
            lappend rest $sink
          }
        }
        set sinks $rest
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
          lassign $sink pin x y
          lappend pins [get_pins "[[$pin getInst] getName]/CLK"]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $group] / $units}] [expr {$sum_y / [llength $group] / $units}]]
        insert_buffer -buffer_cell $master -load_pins $pins -location $location \
          -buffer_name clkbuf_sink_$count -net_name clknet_sink_$count
        incr count
      }
    }
    if {[dict size $far] == 0} {
      break
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clknet_sink_} [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $count
}
