source $::env(FLOW_DIR)/common/eco.tcl
source [file dirname [file normalize [info script]]]/eco_metal.tcl
set report_dir $::env(ECO_DIR)/reports
set rounds $::env(ECO_ROUNDS)
read_db $::env(ECO_DIR)/eco_$rounds.odb
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DIR)/final.odb
set base [[$base_db getChip] getBlock]

proc read_rows {path} {
  set rows {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

# what the rounds routed, and why
set routed [dict create]
set spares {}
for {set round 1} {$round <= $rounds} {incr round} {
  foreach row [read_rows $report_dir/eco_routed_$round.txt] {
    lassign $row name reason
    dict lappend routed $name "$reason (round $round)"
  }
  lappend spares {*}[read_rows $report_dir/eco_spares_$round.txt]
}

# no cell added, removed, moved or resized
set cell_changes {}
foreach inst [$base getInsts] {
  set other [$block findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend cell_changes "[$inst getName] removed"
  } elseif {[eco_cell_state $other] ne [eco_cell_state $inst] || [$other getPlacementStatus] ne [$inst getPlacementStatus]} {
    lappend cell_changes "[$inst getName] moved or resized"
  }
}
foreach inst [$block getInsts] {
  if {[$base findInst [$inst getName]] eq "NULL"} {
    lappend cell_changes "[$inst getName] added"
  }
}

# every other net's wire, shape by shape, supply nets aside
set same 0
set differing {}
foreach net [$base getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set other [$block findNet [$net getName]]
  if {$other eq "NULL" || [eco_wire_text $other] ne [eco_wire_text $net]} {
    lappend differing [$net getName]
  } else {
    incr same
  }
}

set channel [open $report_dir/eco_spares.txt w]
puts $channel "spare\tmaster\tuse\tdistance_um\tx_um\ty_um"
foreach row $spares {
  puts $channel [join $row \t]
}
close $channel

set channel [open $report_dir/eco_nets.txt w]
puts $channel "net\tbase_wire_um\twire_um\tpins\treason"
foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  set was [$base findNet $name]
  puts $channel [format "%s\t%.1f\t%.1f\t%d\t%s" $name [expr {$was eq "NULL" ? 0.0 : [eco_wire_um $was]}] \
    [expr {$net eq "NULL" ? 0.0 : [eco_wire_um $net]}] [expr {$net eq "NULL" ? 0 : [llength [eco_net_pins $net]]}] \
    [join [dict get $routed $name] "; "]]
}
close $channel

# each gate's ratio when its net was first routed and as it ends
set first [dict create]
set last [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  foreach row [read_rows $report_dir/eco_antenna_$round.txt] {
    lassign $row pin name layer ratio required
    if {![dict exists $first $pin]} {
      dict set first $pin [list $name $layer $ratio $required]
    }
    dict set last $pin [list $layer $ratio $required]
  }
}
set channel [open $report_dir/eco_antenna.txt w]
puts $channel "pin\tnet\tfirst_layer\tfirst_ratio\tfirst_required\tlast_layer\tlast_ratio\tlast_required"
dict for {pin entry} $first {
  puts $channel [join [list $pin {*}$entry {*}[dict get $last $pin]] \t]
}
close $channel

set channel [open $report_dir/eco_wires.txt w]
puts $channel "$same untouched nets with the base's wire shape for shape, [llength $differing] differing"
foreach name $differing {
  puts $channel "differs\t$name"
}
close $channel

puts "eco: [llength $spares] spares taken, [dict size $routed] nets routed again in $rounds rounds"
puts "eco: $same untouched nets keep the base's wires, [llength $differing] differ"
puts "eco: [llength $cell_changes] cells added, removed, moved or resized"
if {[llength $cell_changes] > 0 || [llength $differing] > 0} {
  error "eco: the change reached beyond its nets: [lrange [concat $cell_changes $differing] 0 9]"
}
write_db $::env(ECO_DIR)/$::env(ECO_STAGE).odb
