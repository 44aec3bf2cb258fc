source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
load_stage $::env(ENGINE_DIR)/5_global_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement
set failures 0

proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

# constraints reach every endpoint
set report $::env(ENGINE_DIR)/reports/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  fail "check_setup reports unconstrained or unclocked endpoints, see $report"
  puts [join [lrange [split $findings \n] 0 20] \n]
} else {
  puts "ci: check_setup is clean"
}

# macros legal
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is in [$inst getOrient], only R0 and MX keep its pins on Metal2 at one edge"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# every supply pin on the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    fail "check_power_grid on $net: $message"
  }
}
puts "ci: supplies checked"

# spare flops against the chain bound
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$chain_count != $scan_chains} {
  fail "$chain_count scan_in ports, the plan has $scan_chains chains"
} elseif {![info exists spare_flop_limit] || ![info exists spare_chain_limit]} {
  fail "config.tcl sets no spare_flop_limit or spare_chain_limit"
} else {
  if {$spare_flops > $spare_flop_limit} {
    fail "$spare_flops spare flops, above the limit of $spare_flop_limit"
  }

  # shared out as the stitch does: equal stripes, then ceil(n / chains) spares a chain from the south
  set share [expr {int(ceil($spare_flops / double($chain_count)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set regular [expr {$scan_flops / $chain_count + ($chain < $scan_flops % $chain_count ? 1 : 0)}]
    set spares [expr {max(0, min($share, $spare_flops - $chain * $share))}]
    set length [expr {$regular + $spares}]
    puts "ci: chain $chain: $regular scan flops and $spares spare flops, $length of $chain_limit"
    if {$spares > $spare_chain_limit} {
      fail "chain $chain would take $spares spare flops, above $spare_chain_limit"
    }
    if {$length > $chain_limit} {
      fail "chain $chain would hold $length flops, above $chain_limit"
    }
  }
  puts "ci: $scan_flops scan flops and $spare_flops spare flops (limit $spare_flop_limit) over $chain_count chains"
}

if {$failures > 0} {
  error "$failures ci checks failed"
}
puts "ci: PASS"
