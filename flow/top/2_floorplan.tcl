source $::env(FLOW_DIR)/load.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT_DIR)/pitta_engine.lef
read_verilog $::env(RESULT_DIR)/1_synth.v
link_design pitta_idd
read_sdc constraints/pitta_idd/flow.sdc
source $platform/setRC.tcl

# outline from the engine's size, the channels and the two bands
set engine [[ord::get_db] findMaster pitta_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set site_width 0.48
set row_height 3.78
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
set spine [snap $::env(SPINE_UM) $site_width]
set row_channel [snap $::env(ROW_CHANNEL_UM) $row_height]
set south_band [snap $::env(SOUTH_BAND_UM) $row_height]
set north_band [snap $::env(NORTH_BAND_UM) $row_height]
set column_pitch [snap [expr {$engine_width + $spine}] $site_width]
set row_pitch [snap [expr {$engine_height + $row_channel}] $row_height]
set core_width [snap [expr {$column_pitch + $engine_width}] $site_width]
set core_height [expr {$south_band + $row_pitch + [snap $engine_height $row_height] + $north_band}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {5 * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "core %.2f x %.2f um, die aspect %.3f" $core_width $core_height \
  [expr {($core_height + 2 * $margin_y) / ($core_width + 2 * $margin_x)}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# engines, west column in R0 and east column mirrored so that every pin edge faces the spine
set west $margin_x
set east [expr {$margin_x + $column_pitch}]
set south [expr {$margin_y + $south_band}]
set north [expr {$south + $row_pitch}]
set engine_places [dict create \
  u_engine0 [list $west $south R0] \
  u_engine1 [list $east $south MY] \
  u_engine2 [list $west $north R0] \
  u_engine3 [list $east $north MY]]
set engines [get_cells -filter "ref_name == pitta_engine" *]
if {[llength $engines] != 4} {
  error "expected four pitta_engine instances, found [llength $engines]"
}
foreach inst $engines {
  set name [get_full_name $inst]
  lassign [dict get $engine_places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
# The rows that touch an engine's top or bottom edge are cut, because their
# Metal1 rail would lie half over the engine's blockage (a short in sign-off).
cut_rows -halo_width_x 0.96 -halo_width_y 1.0

# pins: symbol input and south chains at the south edge, output, register port and north chains at the north edge
set die_middle [expr {$margin_x + $core_width / 2}]
set south_pins [get_ports {sym_* clk rst_n scan_en scan_mode}]
set north_pins [get_ports {out_* reg_*}]
foreach chain {0 1 2 3 4 5 6 7 16} {
  lappend south_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
foreach chain {8 9 10 11 12 13 14 15 17 18 19 20 21} {
  lappend north_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set pin_span $::env(PIN_SPAN_UM)
set_io_pin_constraint -pin_names [lmap port $south_pins {get_full_name $port}] \
  -region [format "bottom:%.2f-%.2f" [expr {$die_middle - $pin_span / 2}] [expr {$die_middle + $pin_span / 2}]]
set_io_pin_constraint -pin_names [lmap port $north_pins {get_full_name $port}] \
  -region [format "top:%.2f-%.2f" [expr {$die_middle - $pin_span / 2}] [expr {$die_middle + $pin_span / 2}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

report_design_area
write_db $::env(RESULT_DIR)/2_floorplan.odb
