# Sticky frame-mark error of the loader onto spares, and slot 0's A_ADDR[7]
# taken through a spare mux2 wired as an OR with the flag and a spare buffer.

set sram [$block findInst u_channel_store.u_slot0]
set address_pin [$sram findITerm {A_ADDR[7]}]
set address_net [$address_pin getNet]
lassign [eco_pin_xy $address_pin] pin_x pin_y

set frame_end [$block findNet u_loader.frame_end]
set anchor {}
set reset_net NULL
foreach iterm [$frame_end getITerms] {
  if {[$iterm isOutputSignal]} {
    set anchor [eco_pin_xy $iterm]
  }
  if {[[$iterm getMTerm] getName] eq "D"} {
    set reset_net [[[$iterm getInst] findITerm RESET_B] getNet]
  }
}
if {$anchor eq "" || $reset_net eq "NULL"} {
  error "u_loader.frame_end has no driver or no flop behind it"
}
lassign $anchor anchor_x anchor_y

# The flag's next-state gates go beside the frame-end logic, so that
# frame_end takes no long branch: at the flop, 365 um away on the trial's
# base, its and4 lost 0.3 ns and load_wr_slot missed setup by 0.027 ns.
set flop [eco_spare $block sg13g2_sdfrbpq_1 $anchor_x $anchor_y "mark_error flop"]
lassign [eco_centre $flop] flop_x flop_y
set flag [[$flop findITerm Q] getNet]
set invert [eco_spare $block sg13g2_inv_2 $flop_x $flop_y "mark_error inverted"]
set next [eco_spare $block sg13g2_o21ai_1 $anchor_x $anchor_y "mark_error next state"]
lassign [eco_centre $next] next_x next_y
set nand [eco_spare $block sg13g2_nand2_2 $next_x $next_y "ld_valid and ld_last"]

# The next state crosses to the flop on a buffer: driven by the o21ai alone
# it missed setup by 0.167 ns on the trial's base (0.63 ns of slew at D).
set carry [eco_spare $block sg13g2_buf_4 $next_x $next_y "mark_error next state to the flop"]

# ld_valid and ld_last come straight from the ports, whose budget leaves
# their first flop no hold time (-0.048 ns at the fast corner on the trial's
# base), so they pass a spare delay cell.
set delay [eco_spare $block sg13g2_dlygate4sd3_1 $next_x $next_y "ld_valid and ld_last held"]

# The mux is taken at least 250 um from the pin, so that the new net into
# the SRAM's address is long enough to need the spare diode.
set mux [eco_spare $block sg13g2_mux2_1 $flop_x $flop_y "slot 0 A_ADDR\[7\] or mark_error" [list $pin_x $pin_y 250.0]]
lassign [eco_centre $mux] mux_x mux_y
set driver [eco_spare $block sg13g2_buf_4 $mux_x $mux_y "slot 0 A_ADDR\[7\] driver"]

# ld_last had no load in the base, so it gets a spare buffer beside its pin,
# as every input that reaches logic has one (signoff's port_buffers).
lassign [[$block findBTerm ld_last] getFirstPinLocation] found port_x port_y
set last_buffer [eco_spare $block sg13g2_buf_4 $port_x $port_y "ld_last port buffer"]
eco_connect $last_buffer A [$block findNet ld_last]
set last_net [eco_new_net $block eco_ld_last]
eco_connect $last_buffer X $last_net

lassign [eco_centre $nand] nand_x nand_y
set valid [eco_nearest_net [eco_buffer_tree [$block findNet ld_valid]] $nand_x $nand_y]
eco_connect $nand A $valid
eco_connect $nand B $last_net
set both [eco_new_net $block eco_mark_valid_last_n]
eco_connect $nand Y $both
eco_connect $delay A $both
set both_held [eco_new_net $block eco_mark_valid_last_held]
eco_connect $delay X $both_held

eco_connect $invert A $flag
set flag_n [eco_new_net $block eco_mark_error_n]
eco_connect $invert Y $flag_n

eco_connect $next A1 $both_held
eco_connect $next A2 $frame_end
eco_connect $next B1 $flag_n
set next_local [eco_new_net $block eco_mark_error_next_local]
eco_connect $next Y $next_local
eco_connect $carry A $next_local
set next_net [eco_new_net $block eco_mark_error_next]
eco_connect $carry X $next_net

# the flop keeps its clock, scan enable and chain
eco_connect $flop D $next_net
set reset_net [eco_leaf_net $reset_net $flop_x $flop_y]
eco_connect $flop RESET_B $reset_net

eco_connect $mux S $flag
eco_connect $mux A1 $flag
eco_connect $mux A0 $address_net
set address_or [eco_new_net $block eco_slot0_addr7_or]
eco_connect $mux X $address_or

# the mux2_1 alone would drive the long net to the pin
eco_connect $driver A $address_or
set address_new [eco_new_net $block eco_slot0_addr7]
eco_connect $driver X $address_new
eco_connect $sram {A_ADDR[7]} $address_new

puts [format "eco: mark_error on %s, clock root %s, reset from %s" [$flop getName] \
  [eco_clock_root [[$flop findITerm CLK] getNet]] [$reset_net getName]]
