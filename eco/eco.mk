# FUNCTIONAL ECOS
# An ECO changes the frozen release after sign-off. Its RTL, model, bench and test cases are a
# patch to a copy of the frozen sources in the build folder, and its layout starts from the
# frozen final layout. The frozen build stays as it is: `make ECO=eco1 TARGET` builds the ECO's.
ECO_NAMES  := eco1
FROZEN     := $(BUILD)/layout

.PHONY: $(ECO_NAMES) $(foreach name,$(ECO_NAMES),signoff-$(name) signoff-$(name)-record $(name)-frozen-bench) eco-force

eco-force:

# SOURCES
define eco_sources
$(BUILD)/$(1)/src.inputs: eco/$(1).patch $(wildcard rtl/*.sv tb/*.sv tests/cases/*) eco-force
	@mkdir -p $$(@D)
	@md5sum $$(filter-out eco-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/src/applied: $(BUILD)/$(1)/src.inputs
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -r rtl tb tests $(BUILD)/$(1)/src/
	patch -d $(BUILD)/$(1)/src -p1 --quiet < eco/$(1).patch
	touch $$@

$(shell jq -r '.files[], .bench.files[], .model' eco/design_$(1).json | sort -u): $(BUILD)/$(1)/src/applied ;
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_sources,$(name))))

# THE ECO'S BUILD
# The frozen layout is made first, in a make of its own, since its rules are those of the frozen
# build.
$(ECO_NAMES):
	$(MAKE) final
	$(MAKE) ECO=$@ views

define eco_targets
signoff-$(1):
	$$(MAKE) final
	$$(MAKE) ECO=$(1) signoff

signoff-$(1)-record:
	$$(MAKE) final
	$$(MAKE) ECO=$(1) signoff SIGNOFF_FLAGS=--record

# The ECO's bench on the frozen RTL: the run of the change must fail there.
$(1)-frozen-bench:
	$$(MAKE) ECO=$(1) $(BUILD)/$(1)/src/applied
	jq '.files = [.files[] | sub("^$(BUILD)/$(1)/src/"; "")]' eco/design_$(1).json > $(BUILD)/$(1)/frozen_design.json
	$$(MAKE) ECO=$(1) BENCH_DIR=$(BUILD)/$(1)/frozen_bench DESIGN_JSON=$(BUILD)/$(1)/frozen_design.json \
	    $(BUILD)/$(1)/frozen_bench/verilator/bench
	-$(BUILD)/$(1)/frozen_bench/verilator/bench +verilator+seed+1 +test=no_die +period_ns=13.333 \
	    > $(BUILD)/$(1)/frozen_bench/no_die.log 2>&1
	grep -m 3 "ERROR\\|BENCH" $(BUILD)/$(1)/frozen_bench/no_die.log
	grep -q "^BENCH FAIL" $(BUILD)/$(1)/frozen_bench/no_die.log
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_targets,$(name))))

ifneq ($(ECO),)

# NETLIST EDITS
# The frozen netlist against the synthesis of the patched RTL: the registers that the change
# adds and those whose next state it changes, and the patch points (flow document, section ECO 1).
ECO_LIBERTY = $(shell sed -n 's/^set lib_slow //p' $(TECH)/tech.tcl)

$(LAYOUT)/edits.tcl: $(FROZEN)/final.v $(NETLIST) scripts/eco_compare.py scripts/netlist_sim.py
	@mkdir -p $(@D)
	python3 scripts/eco_compare.py --liberty $(ECO_LIBERTY) --frozen $(FROZEN)/final.v --new $(NETLIST) \
	    --patch $(LAYOUT)/patch.json --edits $@.new > $(LAYOUT)/compare.log 2>&1 \
	    || { tail -20 $(LAYOUT)/compare.log; exit 1; }
	grep -v "^  changed\|^  added" $(LAYOUT)/compare.log | tail -45
	mv $@.new $@

# ECO STAGE
# The stage's database takes the place of the frozen build's repair stage, and its last limits
# stage that of the frozen limits stage, so the final stage follows as in the frozen build.
$(LAYOUT)/eco.inputs: $(LAYOUT_COMMON) flow/$(ECO).tcl flow/eco_routing.tcl scripts/extract_rc.tcl $(PNR_HOOKS) \
    $(LAYOUT)/edits.tcl \
    $(FROZEN)/final.odb $(FROZEN)/scan_chains.tsv

$(LAYOUT)/eco.odb: $(LAYOUT)/eco.inputs
	$(call layout_stage,eco,FROZEN_DIR=$(FROZEN) EDITS_FILE=$(LAYOUT)/edits.tcl,flow/$(ECO).tcl)

$(LAYOUT)/limits.inputs: $(LAYOUT_COMMON) flow/eco_limits.tcl flow/eco_routing.tcl scripts/extract_rc.tcl $(PNR_HOOKS) \
    $(FROZEN)/final.def $(LAYOUT)/eco.odb

$(LAYOUT)/limits.odb: $(LAYOUT)/limits.inputs
	$(call layout_stage,limits,FROZEN_DIR=$(FROZEN),flow/eco_limits.tcl)

$(LAYOUT)/scan_chains.tsv: $(LAYOUT)/eco.odb ;

endif
