# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# layout
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_LOG_CHECK = tclsh tools/check_layout_log.tcl
ROUTABILITY = tools/routability.tcl
ROUTE_CHECK = tools/route_check.tcl
export ROUTE_RULES = tools/route_rules.tcl
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# equivalence
EQUIVALENCE_PREPARE = tclsh tools/equivalence_job.tcl
EQUIVALENCE = eqcheck

# simulation
SIMULATE = poppy sim
SIMULATE_TOP = poppy sim --threads 4 --top
SIMULATE_NETLIST = poppy sim --threads 4 -nospecify --top
