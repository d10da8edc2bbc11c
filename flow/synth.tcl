source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Arrays of registers become flops word by word before the memory passes run: memory_share and
# opt_mem_widen would otherwise merge a window array written in one cycle into a single wide word
# (entry_line[0][655:0] for entry_line[15:0][40:0]), and the proof against the RTL could not pair
# its registers.
synth -top $top -run :coarse
yosys proc
memory_collect
memory_map
opt_clean

# the unit report keeps each top-level unit as a module of its own
set by_unit [env_var_equals SYNTH_UNIT_REPORT 1]
if { $by_unit } {
  synth -top $top -run :fine
  foreach module [tee -q -s result.string select -list-mod $top/c:* %M] {
    setattr -mod -set keep_hierarchy 1 $module
  }
  synth -flatten -top $top -run coarse:fine {*}$synth_args
} else {
  synth -flatten -top $top -run :fine {*}$synth_args
}
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# registers keep their RTL names, which the equivalence proofs match on
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gates
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
# one tie cell for each constant input, since the resizer does not repair the slew of a constant net
hilomap \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
if { $by_unit } {
  tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args
  flatten
  opt_clean -purge
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
