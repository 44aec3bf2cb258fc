yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# the engine is a hardened partition, read for its ports, with the memories inside it as cells
read_liberty -lib $liberty
set memory_list [open $::env(MEMORIES)]
foreach line [split [read $memory_list] "\n"] {
  if {[llength $line] == 7} {
    read_liberty -lib [lindex $line 4]
  }
}
close $memory_list
read_slang --keep-hierarchy --threads $::env(THREADS) --top pitta_idd --blackboxed-module pitta_engine {*}$::env(RTL_FILES)
hierarchy -check -top pitta_idd

# generic synthesis unit by unit
synth -top pitta_idd -run :fine
synth -top pitta_idd -run fine:check
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# map
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
abc -D [expr {int($::env(CLOCK_PERIOD_PS))}] -liberty $liberty {*}$dont_use_args
opt_clean -purge

# Every gate gets a public name before the units are flattened, so that it
# keeps its unit's prefix and the floorplan can fence the units by name.
yosys rename -enumerate -pattern cell_% c:*
flatten
opt_clean -purge

# constants from tie cells, one per load
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
splitnets
opt_clean -purge

# the top instantiates the engine without overrides, so its defaults stay out of the netlist
set engine_cells [tee -q -s result.string dump t:pitta_engine]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $engine_cells] {
  setparam -unset $name t:pitta_engine
}

check -assert -mapped -noinit
tee -o $::env(REPORT_DIR)/1_synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULT_DIR)/1_synth.v
