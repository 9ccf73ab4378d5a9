# BENCH RUNS
PDK_ROOT       ?= /opt/pdk
VERILATOR      ?= verilator
SIM_JOBS       ?= 3

BENCH_DIR      := $(BUILD)/$(ECO_PREFIX)bench
BENCH_TOP      := $(shell jq -r '.bench.top' $(DESIGN_JSON))
BENCH_RTL      := $(shell jq -r '.files[]' $(DESIGN_JSON))
BENCH_FILES    := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
BENCH_INC      := $(shell jq -r '.bench.inc[]' $(DESIGN_JSON))
BENCH_PERIOD   := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
BENCH_RUNS     := $(shell jq -r '.bench.plusargs[] | ltrimstr("+") | gsub(" \\+"; ".") | gsub("="; "-")' $(DESIGN_JSON))
BENCH_SOURCES  := $(BENCH_RTL) $(BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(BENCH_INC)))

# Run-time copies of the kit's macro models, quiet about every access
KIT_SRAM       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
KIT_CELLS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BENCH_MODELS   := $(foreach macro,$(BENCH_MACROS),$(BENCH_DIR)/models/$(macro).v)

# A run's name is its plusargs, with '.' between them and '-' for '=', since make reads '=' as an assignment
run_args = $(subst -,=,$(subst ., +,+$(1))) +period_ns=$(BENCH_PERIOD)
pass_check = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-xcheck sim-xcheck-netlist sim-verilator bench-lint

$(BENCH_DIR)/models/%.v: $(KIT_SRAM)/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(BENCH_DIR)/sources.f: $(DESIGN_JSON) $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(@D)
	{ echo '-DFUNCTIONAL'; echo '-DUNIT_DELAY='; \
	  for dir in $(BENCH_INC); do echo "+incdir+$$dir"; done; \
	  for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	  echo '-v $(KIT_CELLS)/primitives.v'; echo '-v $(KIT_CELLS)/sky130_fd_sc_hd.v'; \
	  for file in $(BENCH_RTL) $(BENCH_FILES); do echo "$$file"; done; } > $@

# FOUR-STATE RUNS
$(BENCH_DIR)/poppy/%.pass: $(BENCH_SOURCES) $(BENCH_DIR)/sources.f
	@mkdir -p $(@D)
	@rm -f $@
	-$(SIM) sim -f $(BENCH_DIR)/sources.f --timescale 1ns/1ps --top $(BENCH_TOP) --threads 1 \
	  $(call run_args,$*) > $(BENCH_DIR)/poppy/$*.log 2>&1
	@if $(call pass_check,$(BENCH_DIR)/poppy/$*.log); then touch $@; echo "$*: BENCH PASS"; \
	 else tail -n 20 $(BENCH_DIR)/poppy/$*.log; echo "$*: failed, see $(BENCH_DIR)/poppy/$*.log"; exit 1; fi

sim: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/poppy/$(run).pass)

# The short run from unknown registers and memories, in which no control output may stay unknown
sim-xcheck: $(BENCH_DIR)/poppy/test-smoke.pass

# SIGN-OFF'S VIEW
$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES) $(BENCH_DIR)/sources.f
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_DIR)/verilator/obj -o ../bench \
	  -f $(BENCH_DIR)/sources.f > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.pass: $(BENCH_DIR)/verilator/bench
	@rm -f $@
	-$(BENCH_DIR)/verilator/bench +verilator+seed+1 $(call run_args,$*) > $(BENCH_DIR)/verilator/$*.log 2>&1
	@if $(call pass_check,$(BENCH_DIR)/verilator/$*.log); then touch $@; \
	 echo "$*: BENCH PASS, $$(grep -o 'cpu [0-9.]* s' $(BENCH_DIR)/verilator/$*.log | tail -n 1)"; \
	 else tail -n 20 $(BENCH_DIR)/verilator/$*.log; echo "$*: failed, see $(BENCH_DIR)/verilator/$*.log"; exit 1; fi

sim-verilator: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).pass)
	@cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).log) | grep '^FIGURE' || true
	@cat $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).log) \
	  | awk '/- Verilator: cpu/ { total += $$4 } END { printf "all runs: %.1f s of cpu\n", total }'

# The same short run on the final netlist, from unknown registers and memories, with the kit's
# cell models and no cell delays.
NETLIST_XCHECK_DIR := $(BENCH_DIR)/xcheck_netlist

$(NETLIST_XCHECK_DIR)/sources.f: $(BENCH_MODELS) $(DESIGN_JSON)
	@mkdir -p $(@D)
	{ echo '-DFUNCTIONAL'; echo '-DUNIT_DELAY='; \
	  for dir in $(BENCH_INC); do echo "+incdir+$$dir"; done; \
	  for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	  echo '-v $(KIT_CELLS)/primitives.v'; echo '-v $(KIT_CELLS)/sky130_fd_sc_hd.v'; \
	  echo '$(BUILD)/$(ECO_PREFIX)layout/final.v'; for file in $(BENCH_FILES); do echo "$$file"; done; } > $@

sim-xcheck-netlist: $(NETLIST_XCHECK_DIR)/sources.f $(BUILD)/$(ECO_PREFIX)layout/final.odb
	-$(SIM) sim -f $< --timescale 1ns/1ps --top $(BENCH_TOP) --threads 2 -nospecify \
	  $(call run_args,test=smoke) > $(NETLIST_XCHECK_DIR)/smoke.log 2>&1
	@if $(call pass_check,$(NETLIST_XCHECK_DIR)/smoke.log); then echo "netlist smoke: BENCH PASS"; \
	 else tail -n 20 $(NETLIST_XCHECK_DIR)/smoke.log; echo "netlist smoke failed"; exit 1; fi
