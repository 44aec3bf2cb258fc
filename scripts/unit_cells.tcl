yosys -import
set platform_dir $::env(PLATFORM_DIR)
set liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set design $::env(DESIGN)
set output $::env(UNIT_OUTPUT)

read_liberty -lib $liberty
set memory_list [open $::env(MEMORIES)]
foreach line [split [read $memory_list] "\n"] {
  if {[llength $line] == 7} {
    read_liberty -lib [lindex $line 4]
  }
}
close $memory_list

set blackbox {}
if {$design eq "pitta_idd"} {
  set blackbox {--blackboxed-module pitta_engine}
}
read_slang --keep-hierarchy --top $design {*}$blackbox {*}$::env(RTL_FILES)
hierarchy -check -top $design

synth -top $design -run :fine
synth -top $design -run fine:check
opt -purge
techmap -map $platform_dir/cells_latch.v
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_dlygate* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
if {$::env(ABC_SCRIPT) eq "area"} {
  set constraints [file rootname $output].constr
  set channel [open $constraints w]
  puts $channel "set_driving_cell sg13g2_buf_4"
  puts $channel "set_load 6.0"
  close $channel
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $constraints -D 8695
} else {
  abc -D 8695 -liberty $liberty {*}$dont_use
}
setundef -zero
opt_clean -purge
tee -q -o $output stat -json -liberty $liberty
