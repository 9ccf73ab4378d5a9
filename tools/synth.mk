# SYNTHESIS
include flow/setup/setup.mk

TOP        := trace_renderer
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR  := $(BUILD)/$(ECO_PREFIX)synth
NETLIST    := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth equiv scan_flush

synth: $(NETLIST)

# Synthesis is redone when the content of an input changes, not its date.
$(SYNTH_DIR).inputs: tools/synth.tcl constraints/$(TOP).sdc $(DESIGN_JSON) $(RTL_FILES) $(TECH_FILES) inputs-force
	@mkdir -p $(@D)
	@md5sum $(filter-out inputs-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(SYNTH_DIR).inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(THREADS) $(TECH) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Scan outputs are removed from both sides.
EQ_NETLIST ?= $(BUILD)/layout/placed.v
EQ_DIR     := $(BUILD)/eq
EQ_LIBS     = $(shell sed -n 's/^set \(lib_slow\|sram_libs\) //p' $(TECH)/tech.tcl | tr -d '{}')

equiv: $(NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py --top $(TOP) --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	for lib in $(EQ_LIBS); do cp $$lib $(EQ_DIR)/in/; done
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
	    golden_x=dont_care; echo "note: the RTL holds x or undriven nets, so an x of the RTL may take any value"; fi; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'in/$(notdir $(lib))',)|; s|,\]|]|" \
	    -e "s|@THREADS@|$(THREADS)|; s|@GOLDEN_X@|$$golden_x|" tools/equiv.yaml.in > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# SCAN FLUSH
# Shifts a pattern through every chain of the final netlist, with the chain lengths that the
# stitch step wrote.
SCAN_NETLIST ?= $(BUILD)/$(ECO_PREFIX)layout/final.v
SCAN_CHAINS  ?= $(BUILD)/$(ECO_PREFIX)layout/scan_chains.tsv
SCAN_DIR     := $(BUILD)/$(ECO_PREFIX)scan_flush
CELL_MODELS  := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS  := $(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sky130_sram_macros/verilog/$(macro).v)

scan_flush: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_flush_tb.sv
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(SIM) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(THREADS) --top scan_flush_tb \
	    $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_flush_tb.sv \
	    $$(awk 'NR > 1 { printf "+length%s=%s ", $$1, $$3 }' $(SCAN_CHAINS)) > $(SCAN_DIR)/scan_flush.log 2>&1; \
	    status=$$?; grep "scan flush\|SCAN FLUSH" $(SCAN_DIR)/scan_flush.log | head -30; \
	    grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/scan_flush.log && exit $$status; tail -20 $(SCAN_DIR)/scan_flush.log; exit 1
