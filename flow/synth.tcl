source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE
# State registers keep the RTL's encoding. A one-hot recoding leaves power-up codes that no
# transition leaves, and the register port's state logic takes the reset as an input, so it
# would never leave them.
synth -flatten -nofsm -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -nofsm -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# LATCHES
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# Register groups that the RTL left with a load enable get a gate of their own. SE is tied low
# here and joined to scan_en when the chains are stitched. Groups marked data_enable already sit
# behind a gate that opens early, and their late load must stay a multiplexer in front of the flop.
dffunmap -ce-only a:data_enable
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# FLOPS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
