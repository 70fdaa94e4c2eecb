# Flat synthesis for ORFS (SYNTH_SCRIPT): the stock steps, with clock gates and register names before dfflibmap
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and generic fine synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Sync resets become logic ahead of the enable, so that a register with reset and enable can be gated too
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
opt -purge -nosdff

# Clock gates: one ICG for each enable group; SE is tied low here and taken in the layout to the test
# enable of the RTL's own clock gates (scan_en | test_mode)
source [file join [file dirname [info script]] clockgate.tcl]

# Adders
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Registers named after the nets they drive; the adder mapping above would drop the names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flip-flops from the first flavour's library: DFFHQx4 is in DONT_USE_CELLS, so every flop maps to DFFHQN, which has a scan twin
dfflibmap -liberty [lindex $::env($::env(CORNER)_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
