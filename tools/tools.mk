# TOOL COMMANDS
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

THREADS ?= 8

# Layout stages run a Tcl script in a batch session with a pinned thread count.
PNR_RUN  = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# The router's own repair of a routed block, which the ECO stage calls where it is defined.
PNR_HOOKS := tools/pnr_hooks.tcl

# Every tool that the build and CI call must be on the path.
.PHONY: tools-check
tools-check:
	@for command in signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad klayout; do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
