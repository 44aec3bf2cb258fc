# Writes a sign-off configuration for the top that feeds VDD and VSS only at the two ends of each
# TopMetal2 strap, as a chip grid that abuts the block at its east and west edges would. The straps
# are found as the block pins' TopMetal2 boxes that span the die.
foreach name {TOP_FINAL OUT} {
  if {![info exists ::env($name)]} {
    puts "ir_edge_fed: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(TOP_FINAL)
set block [ord::get_db_block]
set die [$block getDieArea]
set inset 1.0
set west [expr {[ord::dbu_to_microns [$die xMin]] + $inset}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $inset}]

set lines [list "include = \"signoff/pitta_idd.toml\"" "" "\[power\]"]
foreach net_name {VDD VSS} {
  set points {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
          continue
        }
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend points [format {["TopMetal2", %.2f, %.3f]} $west $y] [format {["TopMetal2", %.2f, %.3f]} $east $y]
      }
    }
  }
  if {[llength $points] == 0} {
    puts "ir_edge_fed: FAIL no TopMetal2 strap of $net_name spans the die"
    exit 1
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "ir_edge_fed: $net_name fed at [llength $points] points, both ends of [expr {[llength $points] / 2}] straps"
}

file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "ir_edge_fed: wrote $::env(OUT)"
