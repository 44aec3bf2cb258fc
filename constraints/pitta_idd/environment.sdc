# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
# The hand-off timing views are written with clock_port_driven set to 0, because write_timing_model would
# count the driving cell into every arc, and the level above drives the clock pins through its own tree.
if {![info exists clock_port_driven]} {
  set clock_port_driven 1
}
if {$clock_port_driven} {
  set driven_inputs [all_inputs]
} else {
  set driven_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk}} {
      lappend driven_inputs $port
    }
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.010 [all_outputs]
