source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# UNIT BOUNDARIES
# Only the size run keeps the units apart, so that each one's cells can be counted.
if {[env_var_exists_and_non_empty SYNTH_KEEP_UNITS]} {
  foreach module $::env(TENC_UNITS) {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
  }
}

# REGISTER ARRAYS
# Register arrays become one flop word per index here, as the sign-off register comparison reads
# the RTL (memory_collect, memory_map), so that each flop keeps its RTL name (store[2][47]).
# Left to synth's own memory passes, words were merged and renumbered, and the comparison paired
# 688 registers with the wrong RTL bits.
yosys proc
yosys flatten
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -flatten {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# Registers that share an enable get one ICG ahead of flop mapping. Its test enable is tied low
# here and moved to scan_en below, so that scan shift clocks every register.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

foreach module [tee -q -s result.string select -list-mod =* =A:liberty_cell %d] {
  set gates [tee -q -s result.string select -list =$module/t:$gate_cell =$module/n:*clockgate* %i]
  if {![llength $gates] || ![llength [tee -q -s result.string select -list =$module/w:scan_en]]} {
    continue
  }
  yosys cd $module
  foreach gate $gates {
    connect -port [lindex [split $gate /] end] SE \\scan_en
  }
  yosys cd ..
}

# FLOPS
# Mapping leaves out the flavours in SYNTH_DONT_USE, so that only repair picks them for paths that need them.
foreach pattern [env_var_or_empty SYNTH_DONT_USE] {
  lappend lib_dont_use_args -dont_use $pattern
  lappend abc_args -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
