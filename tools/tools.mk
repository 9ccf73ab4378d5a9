# TOOL COMMANDS
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

THREADS ?= 8

# Layout stages run a Tcl script in a batch session with a pinned thread count.
PNR_RUN  = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# The router's tree builder takes a bound on skew of its own: 0.4 ns leaves 0.2 ns of the
# 0.6 ns limit for routing.
PNR_CTS_ARGS = -max_skew 0.4
