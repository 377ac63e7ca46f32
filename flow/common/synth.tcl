source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, flat below the level's own module
# These are synth's coarse steps written out, so that a level can give the memory step options of its
# own (SYNTH_MEMORY_ARGS).
synth -top $::env(DESIGN_NAME) -flatten -run :coarse -noabc
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap {*}[expr {[info exists ::env(SYNTH_MEMORY_ARGS)] ? $::env(SYNTH_MEMORY_ARGS) : ""}]
opt_clean
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# flops keep the names of the registers they implement
splitnets
yosys rename -wire t:\$_*DFF*

# clock gates ahead of flop mapping
# Registers that take a port's data or drive a port keep their enable as a mux. Their clock must stay
# within 5% of the mean arrival for the port budgets, and behind a gate they came 80 to 90 ps late and
# needed hold repair on every input bit, which the repair could not finish (csp_bank-route-2,
# csp_tracker-route-3).
if {$::env(UNGATED_PORT_REGISTERS)} {
  dffunmap -ce-only i:* %co1:+\[D\] o:* %ci1:+\[Q\] %u
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
# SLVT is left to the resizer, which keeps its share under the limit
set dont_use $lib_dont_use_args
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc {*}$abc_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# partitions without parameters
# The reader hands a black box its generate variables as parameters, which the partitions' abstracts lack.
if {[info exists ::env(PARTITIONS)]} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  foreach partition $::env(PARTITIONS) {
    set pattern [string map [list NAME $partition] {\n(\s*NAME) #\(\n(?:\s*\.\w+\([^\n]*\),?\n)*\s*\)}]
    regsub -all $pattern $text "\n\\1" text
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist $text
  close $netlist
}
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
