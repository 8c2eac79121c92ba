# SYNTHESIS
SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# REFERENCE AND EQUIVALENCE
# The reference and the job live in $(EQUIV_DIR), which the Makefile sets.
EQUIV_REF     = $(SYNTH) ref --top $(TOP) --threads $(THREADS) --remove-port scan_out \
                $(foreach lib,$(LIBS),--lib $(lib)) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL)
EQUIV        ?= eqcheck
EQUIV_RUN     = $(EQUIV) --config job.yaml
EQUIV_JOB    := tools/eqcheck_job.py
EQUIV_EXPORT := tools/eqcheck_netlist.tcl

# ROUTER
ROUTER       ?= laypnr
ROUTER_RUN    = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATOR
SIMULATOR    ?= poppy
SIM_FOUR_STATE := tools/sim_four_state.sh

# LOG CHECKS
LOG_CHECK    := tools/check_log.py
