# ----------------------------------------------------------------------
# synth.tcl    Stock synthesis, with state registers kept as written
# ----------------------------------------------------------------------
# Yosys's FSM pass re-encodes counters and state registers one-hot, so
# they have no partner in the RTL and sign-off's register-by-register
# comparison with the RTL fails on them. Every call of synth in the stock
# script gets -nofsm, which keeps each register's encoding.

# Yosys passes reach Tcl through its unknown handler, so a procedure of
# the same name comes first and hands the call on by the yosys command.
proc synth {args} {
  yosys synth -nofsm {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
