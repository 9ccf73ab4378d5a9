# TRACE RENDERER
DESIGN := trace_renderer
BUILD  := build

.PHONY: all sim synth floorplan place cts route final views signoff ci clean

all: views

include tools/tools.mk
-include tools/synth.mk
-include tools/sim.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
