# Miter of the bank core built from two RTL folders, written as AIGER for the prover
set core $::env(CORE)
set reset_cycles $::env(RESET_CYCLES)

proc read_core {dir name core reset_cycles} {
  yosys read_slang -D RESET_CYCLES=$reset_cycles --top bank_core \
    $dir/ctc_pkg.sv $dir/ctc_tcp_track.sv $dir/ctc_bank_sched.sv $dir/ctc_bank_pipe.sv $core
  yosys hierarchy -top bank_core
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename bank_core $name
  yosys design -stash $name
}

read_core $::env(GOLD_DIR) gold $core $reset_cycles
read_core $::env(GATE_DIR) gate $core $reset_cycles

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $::env(AIGER)
