# Synthesis with clock gating, after ORFS's own script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates
# Every group of enabled flops that shares an enable gets one ICG. Yosys can
# only tie the test enable, so SE is moved to scan_en afterwards: scan shift
# must reach every flop behind a functional gate.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:*clockgate* %i]
yosys cd $::env(DESIGN_NAME)
foreach gate [split [string trim $gates] "\n"] {
  yosys connect -port [lindex [split $gate /] 1] SE \\scan_en
}
yosys cd
puts "clock gates inferred: [llength [split [string trim $gates] "\n"]]"

# flops
# DFFHQx4 is in DONT_USE_CELLS, so every flop maps to DFFHQN, which has a
# scan twin (SDFH) for the swap at the floorplan.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
