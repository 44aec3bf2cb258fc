source $::env(FLOW_DIR)/common/memories.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/eco_metal.tcl
set_thread_count $::env(THREADS)
read_db $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir
set route_end_iteration 64
set antenna_margin 15
set antenna_diode sg13g2_antennanp

# Changed nets stay on Metal2 to Metal4, so that Metal5 and the top metals
# are the base's own.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# the base as routed
set pins_before [eco_pin_sets $block]
set wires_before [eco_wire_texts $block]
set cells_before [eco_cell_states $block]
set eco_spares_used {}

source $::env(ECO_MAPPING)
set changed [eco_changed_nets $block $pins_before]
puts "eco: [llength $eco_spares_used] spares used, [llength $changed] nets changed"
set markers [eco_route $block $changed $report_dir/eco_drc.rpt]
puts "eco: first route, $markers router markers"

# antenna ratios of the changed nets' gates, SRAM pins with their own metal
set macro_ratios {}
if {[info exists ::env(MEMORIES)] && [file readable $::env(MEMORIES)]} {
  set macro_ratios [eco_macro_ratios [read_memory_list $::env(MEMORIES)]]
}
set ratios_before [dict create]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  foreach entry [eco_pin_ratios $name $report_dir/eco_antenna_net.rpt $macro_ratios] {
    dict set ratios_before [lindex $entry 0] [list $name {*}[lrange $entry 1 end]]
  }
}

# A gate near the rule gets the nearest free spare diode on its net, and the
# net is routed again. No diode can be added, so the spare groups' own
# antennanp cells are the only ones.
set diode_nets {}
dict for {pin entry} $ratios_before {
  lassign $entry name layer ratio required
  if {$ratio <= (1.0 - $antenna_margin / 100.0) * $required} {
    continue
  }
  set split [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  lassign [eco_pin_xy $iterm] x y
  set diode [eco_spare $block $antenna_diode $x $y "diode on $name at $pin"]
  eco_connect $diode A [$block findNet $name]
  lappend diode_nets $name
  puts [format "eco: %s at %.1f of %.0f on %s, spare diode %s" $pin $ratio $required $layer [$diode getName]]
}
set diode_nets [lsort -unique $diode_nets]
if {[llength $diode_nets] > 0} {
  set markers [eco_route $block $diode_nets $report_dir/eco_drc_diodes.rpt]
  puts "eco: route with the diodes, $markers router markers"
}
set ratios_after [dict create]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  foreach entry [eco_pin_ratios $name $report_dir/eco_antenna_net.rpt $macro_ratios] {
    dict set ratios_after [lindex $entry 0] [list $name {*}[lrange $entry 1 end]]
  }
}
file delete $report_dir/eco_antenna_net.rpt

# no cell added, removed, moved or resized
set cells_after [eco_cell_states $block]
set cell_changes {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_changes "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend cell_changes "$name was $state, is [dict get $cells_after $name]"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "$name added"
  }
}
if {[llength $cell_changes] > 0} {
  error "eco: cells changed: [lrange $cell_changes 0 9]"
}

# every other net's wire, shape by shape
set same 0
set differing {}
dict for {name text} $wires_before {
  if {[lsearch -exact $changed $name] >= 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [eco_wire_text $net] ne $text} {
    lappend differing $name
  } else {
    incr same
  }
}

set channel [open $report_dir/eco_spares.txt w]
puts $channel "spare\tmaster\tuse\tdistance_um\tx_um\ty_um"
foreach entry $eco_spares_used {
  lassign $entry name purpose distance x y
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name [[[$block findInst $name] getMaster] getName] $purpose $distance $x $y]
}
close $channel

set channel [open $report_dir/eco_nets.txt w]
puts $channel "net\tpins\twire_um\tpin_list"
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $channel "$name\t0\t0.0\tremoved"
    continue
  }
  set pins [eco_net_pins $net]
  puts $channel [format "%s\t%d\t%.1f\t%s" $name [llength $pins] [eco_wire_um $net] [join $pins " "]]
}
close $channel

set channel [open $report_dir/eco_antenna.txt w]
puts $channel "pin\tnet\tlayer_before\tratio_before\trequired_before\tlayer_after\tratio_after\trequired_after"
dict for {pin entry} $ratios_before {
  lassign $entry name layer ratio required
  set after [expr {[dict exists $ratios_after $pin] ? [dict get $ratios_after $pin] : {- - - -}}]
  lassign $after - layer_after ratio_after required_after
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.0f\t%s\t%s\t%s" $pin $name $layer $ratio $required $layer_after $ratio_after $required_after]
}
close $channel

set channel [open $report_dir/eco_wires.txt w]
puts $channel "eco: $same untouched nets with the same wire shape for shape, [llength $differing] differing"
foreach name $differing {
  puts $channel "differs\t$name"
}
close $channel

puts "eco: [llength $changed] nets routed again ([llength $diode_nets] twice, with a spare diode)"
puts "eco: $same untouched nets keep their wires, [llength $differing] differ"
if {[llength $differing] > 0} {
  error "eco: untouched nets were rerouted: [lrange $differing 0 9]"
}
write_db $::env(ECO_DIR)/$::env(ECO_STAGE).odb
