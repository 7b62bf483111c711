# Synthesis of rondavel_mrg to ASAP7 at the slow corner
yosys -import

set out_dir $::env(BUILD_DIR)

# libraries as black boxes, so the kit cells that the RTL instantiates resolve
foreach lib [concat $::env(SYNTH_KIT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $::env(DESIGN) \
  -G RUNS=$::env(RUNS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# The clock muxes, gates and synchronizer flops are kit cells in the RTL.
# Keep them, and list them so the later stages leave them alone.
setattr -set keep 1 t:*_ASAP7_75t_*
synth -flatten -top $::env(DESIGN) -run :fine -noabc -extra-map $::env(LCU_MAP)
tee -q -o $out_dir/1_synth.kept select -list t:*_ASAP7_75t_*

synth -top $::env(DESIGN) -run fine: -noabc -extra-map $::env(LCU_MAP)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args -dont_use SDF* -dont_use ICG* -dont_use DFFASRHQN*
opt
setundef -zero

# logic, mapped for delay against the core period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
set stat_args {}
foreach lib [concat $::env(SYNTH_KIT_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/1_synth.stat stat {*}$stat_args
tee -q -a $out_dir/1_synth.stat stat {*}$stat_args t:* t:BUFx* %d
tee -q -o $out_dir/reports/synth_check.txt check
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
