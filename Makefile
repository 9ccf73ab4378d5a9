# TRACE RENDERER
DESIGN := trace_renderer
BUILD  := build
# An ECO build (make ECO=eco1 ...) has its own sources, configuration and build folders.
ECO         ?=
ECO_PREFIX  := $(if $(ECO),$(ECO)/)
DESIGN_JSON := $(if $(ECO),eco/design_$(ECO).json,design.json)
CONFIG      := signoff/$(DESIGN)$(if $(ECO),_$(ECO)).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)$(if $(ECO),_$(ECO))
SIGNOFF_JOBS ?= 8

.PHONY: all sim synth floorplan place cts route final views signoff signoff-record ci clean

all: views

include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include flow/flow.mk
include flow/reports.mk
include eco/eco.mk

# SIGN-OFF
# Every run of the sign-off command empties its own folder, so each one gets its own.
# The project's own scripts run whatever the command's verdict, and any failure fails the target.
# An ECO's layout has no stages of its own before routing, so the checks of global routing,
# layer RC and stage margins belong to the frozen build alone.
SIGNOFF_SCRIPTS := scan_flush sim-xcheck-netlist clock-signoff port-timing sram-slew \
    $(if $(ECO),,grt-overflow rc-correlation stage-margins)

signoff: views
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

# The same run, which also writes its figures to runs/signoff.csv.
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# CI
# The flow document's settings against the configuration, then lock, design, bench, coverage and
# mutant checks, then the flow through global placement, the equivalence of its netlist with the
# RTL, the early sign-off on the placed layout and the floorplan and scan check. Each step is counted, and any failure fails the run.
CI_STEPS := ci-settings ci-bench ci-place ci-equiv ci-early ci-layout-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-settings: settings-check

ci-bench:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_bench

ci-place: place

ci-equiv: place
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(LAYOUT)/placed.v

ci-early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(LAYOUT)/place.def --out $(BUILD)/signoff_ci_early

ci-layout-check: layout-check

clean:
	rm -rf $(BUILD)/*
