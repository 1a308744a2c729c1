# Yosys synthesis for both levels, run by OpenROAD-flow-scripts as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Units that placement finds by module. The slang front end names each elaborated module
# after its definition and instance.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 $module "$module\$*"
}

# Registers as the RTL declares them (SYNTH_KEEP_REGISTERS), so that the rtl check pairs
# each one with its RTL name. Arrays that the front end leaves as memories become registers
# first, a word each. Left to synth, memory_share merges the write ports of a loop over the
# words into wide ports, and the array is widened into fewer words under the first words'
# names (the resolver's forward_data[0] held all 1,152 bits).
set keepdc {}
if {[env_var_exists_and_non_empty SYNTH_KEEP_REGISTERS]} {
  set keepdc -keepdc
  memory -nordff -nowiden

  # synth's coarse and fine steps, with -keepdc on every optimization. Without it, opt_merge
  # leaves one flop of a pair that the RTL duplicates on purpose (the west and east copies
  # of the resolver's result) to drive both, and opt_dff turns a register that only ever
  # loads a constant (the resolver's plan bit 23) into that constant, though the RTL's
  # register holds anything until its first load. There is no fsm step, so state machines
  # keep the RTL's encoding, and abc runs below.
  yosys proc
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  opt_clean
  opt -fast -full -keepdc
  opt -full -keepdc
  techmap
  opt -fast -keepdc
} else {
  # coarse and fine synthesis, flattened below the kept units
  synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}[env_var_or_empty SYNTH_ARGS]
  synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS]
}
chformal -remove
delete t:\$print
opt -purge {*}$keepdc

# Registers are named after the RTL signal they drive, bit by bit, so that equivalence
# checking and the scan script can find them. A net with two drivers would give two
# registers one name, so the check stops synthesis first.
tee -o $::env(REPORTS_DIR)/synth_check_rtl.txt check -assert
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# latches and flip-flops
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The slang front end hands a black-boxed module's local parameters to its instances, and
# the Verilog readers of OpenROAD and OpenSTA take no parameters, so they are dropped.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump_file $::env(REPORTS_DIR)/synth_blackbox_$module.txt
  tee -q -o $dump_file dump t:$module
  set dump [open $dump_file]
  set parameters {}
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $dump]] {
    lappend parameters $name
  }
  close $dump
  foreach name [lsort -unique $parameters] {
    setparam -unset $name t:$module
  }
}

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
