yosys -import
set flow_dir $::env(FLOW_DIR)
set output_dir $::env(ENGINE_DIR)
set design pitta_engine
source $flow_dir/common/kit.tcl
source $flow_dir/common/memories.tcl
file mkdir $output_dir/reports

# kit cells and release macros as black boxes
read_liberty -lib $cell_lib(slow)
set memories [read_memory_list $::env(MEMORIES)]
dict for {name views} $memories {
  read_liberty -lib [dict get $views slow]
}

read_slang --top $design {*}$::env(ENGINE_RTL)
hierarchy -check -top $design

synth -top $design -flatten -run :fine
synth -top $design -run fine:
opt -purge

techmap -map $platform_dir/cells_latch.v
set dont_use {}
foreach cell $dont_use_synth {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

# ABC's default script, as at the top. The area script maps for delay here
# and left 7,660 more cells and 45,831 buffers, while the add-compare-select
# loops keep their slack through the tree with the default one.
set period_ps [expr {int($::env(CLOCK_PERIOD) * 1000)}]
abc -D $period_ps -liberty $cell_lib(slow) {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $output_dir/reports/1_synth_check.txt check -mapped
tee -o $output_dir/reports/1_synth_stat.txt stat -liberty $cell_lib(slow)
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output_dir/1_synth.v
