source $::env(FLOW_DIR)/common/memories.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source [file dirname [file normalize [info script]]]/eco_metal.tcl
set_thread_count $::env(THREADS)
set round $::env(ECO_ROUND)
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir
set route_end_iteration 64
set antenna_margin 15
set antenna_diode sg13g2_antennanp
set eco_spares_used {}

# Each round is a session of its own. A second detailed_route in one session
# takes only the database's changes since the first, and it routed nets that
# had been made special since.
if {$round == 1} {
  read_db $::env(BASE_DIR)/final.odb
  set block [ord::get_db_block]
  set pins_before [eco_pin_sets $block]
  source $::env(ECO_MAPPING)
  set routed {}
  foreach name [eco_changed_nets $block $pins_before] {
    lappend routed [list $name changed]
  }
} else {
  read_db $::env(ECO_DIR)/eco_[expr {$round - 1}].odb
  set block [ord::get_db_block]
  set routed {}
  set channel [open $report_dir/eco_next_[expr {$round - 1}].txt r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name detail
    if {$kind eq "diode"} {
      set split [string last / $detail]
      set iterm [[$block findInst [string range $detail 0 [expr {$split - 1}]]] findITerm [string range $detail [expr {$split + 1}] end]]
      lassign [eco_pin_xy $iterm] x y
      set diode [eco_spare $block $antenna_diode $x $y "diode on $name at $detail"]
      eco_connect $diode A [$block findNet $name]
      lappend routed [list $name "spare diode $name at $detail"]
    } else {
      lappend routed [list $name $detail]
    }
  }
  close $channel
}
set names [lsort -unique [lmap entry $routed {lindex $entry 0}]]

# Changed nets stay on Metal2 to Metal4, so that Metal5 and the top metals
# keep the base's wires wherever no changed net had them.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
puts "eco: round $round, [llength $eco_spares_used] spares taken, [llength $names] nets to route"

set drc_report $report_dir/eco_drc_$round.rpt
set markers [eco_route $block $names $drc_report]
puts "eco: round $round, $markers router markers"

# A marker against a held net means that its wire stands where a changed
# net must go, such as over a spare's open output, so it is routed again too.
# The report writes bus bits as the database names them (capture_done\[2\]),
# so its sources are split at white space: read as a Tcl list, they would
# lose the backslashes and match no net.
set next {}
if {$markers > 0} {
  set channel [open $drc_report r]
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"
          && ![[$block findNet $name] isSpecial]} {
        lappend next [list route $name "beside a router marker of round $round"]
      }
    }
  }
  close $channel
}

# antenna ratios of the routed nets' gates, SRAM pins with their own metal
set macro_ratios {}
if {[info exists ::env(MEMORIES)] && [file readable $::env(MEMORIES)]} {
  set macro_ratios [eco_macro_ratios [read_memory_list $::env(MEMORIES)]]
}
# No diode can be added, so a gate near the rule takes a spare group's own.
# So does an SRAM input on a net of over 250 um, whatever the checker reads:
# the checker read 190 of 200 at the channel store's A_ADDR[8] where the GDS
# gave 263 (flow/engine/12_eco.tcl).
set channel [open $report_dir/eco_antenna_$round.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set guarded 0
  foreach iterm [$net getITerms] {
    if {[string match spare_*_antennanp_* [[$iterm getInst] getName]]} {
      set guarded 1
    }
  }
  set long [expr {[eco_wire_um $net] > 250.0}]
  foreach entry [eco_pin_ratios $name $report_dir/eco_antenna_net.rpt $macro_ratios] {
    lassign $entry pin layer ratio required
    puts $channel [format "%s\t%s\t%s\t%.1f\t%.0f" $pin $name $layer $ratio $required]
    set macro [[[$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]] getMaster] isBlock]
    if {$ratio > (1.0 - $antenna_margin / 100.0) * $required || ($macro && $long && !$guarded)} {
      lappend next [list diode $name $pin]
      puts [format "eco: %s at %.1f of %.0f on %s, net of %.0f um" $pin $ratio $required $layer [eco_wire_um $net]]
    }
  }
}
close $channel
file delete $report_dir/eco_antenna_net.rpt

set channel [open $report_dir/eco_routed_$round.txt w]
foreach entry [lsort -unique $routed] {
  puts $channel [join $entry \t]
}
close $channel
set channel [open $report_dir/eco_spares_$round.txt w]
foreach entry $eco_spares_used {
  lassign $entry name purpose distance x y
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name [[[$block findInst $name] getMaster] getName] $purpose $distance $x $y]
}
close $channel
set channel [open $report_dir/eco_next_$round.txt w]
foreach entry [lsort -unique $next] {
  puts $channel [join $entry \t]
}
close $channel
puts "eco: round $round, [llength [lsort -unique $next]] nets for another round"
write_db $::env(ECO_DIR)/eco_$round.odb
