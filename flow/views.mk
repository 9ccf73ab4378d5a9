# HAND-OFF VIEWS
# Every view is written from the signed-off layout and follows it. The layout folder keeps the
# names that other steps read, and $(VIEWS) gathers the set that goes to the chip.
VIEWS        := $(BUILD)/$(ECO_PREFIX)views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(LAYOUT)/$(DESIGN)_$(corner).spef)
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(LAYOUT)/$(DESIGN)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(LAYOUT)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES   := $(LAYOUT)/final.gds $(LAYOUT)/$(DESIGN).lef $(LAYOUT)/final.v $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)
VIEW_SCRIPTS := flow/views/session.tcl $(LAYOUT_CONFIG) $(TECH)/tech.tcl
VIEW_CHECKS  := $(VIEWS)/check

# Extraction rules and cut resistances by corner, as sign-off takes them.
view_rc = $(if $(findstring ss_,$(1)),max,$(if $(findstring ff_,$(1)),min,nom))

# Files of one mode at one corner carry both in their name (func_ss_100C_1v60).
view_mode = $(firstword $(subst _, ,$*))
view_corner = $(patsubst $(view_mode)_%,%,$*)

.PHONY: views views-check

views: $(VIEWS)/MANIFEST

# Views are written with four threads, and no stage before them inherits that.
$(LAYOUT)/$(DESIGN).lef $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS): private THREADS := 4
$(VIEW_CHECKS)/%: private THREADS := 4

VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

define view_stage
	$(LAYOUT_ENV) $(2) $(PNR_RUN) $(3) > $(LAYOUT)/$(1).log 2>&1 || { tail -30 $(LAYOUT)/$(1).log; exit 1; }
	grep -h "^VIEWS" $(LAYOUT)/$(1).log
endef

# LAYOUT
# Cells and SRAMs come in from the kit's GDS, and pin shapes are copied from datatype 16
# to 20 so that wires of the chip meet them.
$(LAYOUT)/final.gds: $(LAYOUT)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(LAYOUT)/final.def -rd output=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd lefs="$(shell sed -n 's/^set \(tech_lef\|cell_lef\|sram_lefs\) //p' $(TECH)/tech.tcl | tr -d '{}')" \
	    -rd gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*_32x*.gds)" \
	    > $(LAYOUT)/gds.log 2>&1 || { tail -20 $(LAYOUT)/gds.log; exit 1; }
	tail -3 $(LAYOUT)/gds.log

# The final stage writes the netlist with the scan chains stitched.
$(LAYOUT)/final.v: $(LAYOUT)/final.odb ;

# ABSTRACT
$(LAYOUT)/$(DESIGN).lef: $(LAYOUT)/final.odb flow/views/abstract.tcl $(VIEW_SCRIPTS)
	$(call view_stage,abstract,,flow/views/abstract.tcl)

# PARASITICS
# OpenROAD's extraction with the kit's rules and the set-up's cut resistances, the same that
# sign-off reads. The final stage keeps the router's own extraction under other names.
$(LAYOUT)/$(DESIGN)_%.spef: $(LAYOUT)/final.def scripts/extract_rc.tcl $(LAYER_RC)
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/final.def LAYER_RC=$(TECH)/layer_rc_$(call view_rc,$*).tcl \
	    RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(call view_rc,$*).calibre \
	    SPEF_FILE=$@.new openroad -no_init -no_splash -exit -threads $(THREADS) scripts/extract_rc.tcl \
	    > $(LAYOUT)/extract_$*.log 2>&1 || { tail -20 $(LAYOUT)/extract_$*.log; exit 1; }
	grep -h "RCX-0045" $(LAYOUT)/extract_$*.log
	mv $@.new $@

# CONSTRAINTS
# Each mode of the source constraints at each corner, read as sign-off reads it on the final
# layout and written out whole, so that the hand-off file sources nothing and holds its budgets
# as numbers. Sign-off takes each corner's own reference register for the port budgets, so each
# corner has its own file. These sessions run in OpenROAD, as sign-off's do: the router's copy
# of the arrival procedure picked other registers, and through clock reconvergence pessimism
# the port slacks then moved by up to 51 ps.
$(LAYOUT)/$(DESIGN)_%.sdc: $(LAYOUT)/final.def $(VIEW_SPEFS) $(LAYOUT_SDC) flow/views/constraints.tcl $(VIEW_SCRIPTS)
	$(LAYOUT_ENV) VIEW_DEF=$(LAYOUT)/final.def VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) \
	    $(VIEW_OPENROAD) flow/views/constraints.tcl \
	    > $(LAYOUT)/constraints_$*.log 2>&1 || { tail -30 $(LAYOUT)/constraints_$*.log; exit 1; }
	grep -h "^VIEWS" $(LAYOUT)/constraints_$*.log

# TIMING MODELS
$(LAYOUT)/$(DESIGN)_%.lib: $(LAYOUT)/final.odb $(LAYOUT)/$(DESIGN)_%.spef $(LAYOUT)/$(DESIGN)_func_%.sdc \
    flow/views/model.tcl $(VIEW_SCRIPTS)
	$(call view_stage,model_$*,VIEW_CORNER=$*,flow/views/model.tcl)

# HAND-OFF FOLDER
$(VIEWS)/MANIFEST: $(VIEW_FILES) flow/views/manifest.py
	@mkdir -p $(VIEWS)
	cp -p $(VIEW_FILES) $(VIEWS)/
	python3 flow/views/manifest.py --layout $(LAYOUT)/final.odb --out $@ $(addprefix $(VIEWS)/,$(notdir $(VIEW_FILES)))
	cat $@

# READ-BACK
# The abstract alone with the kit's technology LEF. Each mode's hand-off constraints against
# the source constraints, and each timing model against the flat block, compared port by port.
VIEW_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_SDC_TOLERANCE := 0.001
VIEW_MODEL_TOLERANCE := 0.020
VIEW_MODEL_SHARE := 0.02
view_slack = $(LAYOUT_ENV) VIEW_CORNER=$(2) SDC_FILE=$(3) SLACK_FILE=$@ $(4) $(1) flow/views/port_slack.tcl \
    > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

views-check: $(VIEW_CHECKS)/abstract.log \
    $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/sdc_$(mode)_$(corner).log) \
    $(VIEW_CHECKS)/model_$(corner).log)
	@grep -h "^ABSTRACT\|PASS\|FAIL\|worst difference" $^

.PRECIOUS: $(foreach name,source handoff flat block,$(VIEW_CHECKS)/$(name)_%.tsv) $(VIEW_CHECKS)/flat_%.sdc $(VIEW_CHECKS)/block_%.sdc

$(VIEW_CHECKS)/abstract.log: $(VIEWS)/MANIFEST flow/views/abstract_check.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) LEF_FILE=$(VIEWS)/$(DESIGN).lef $(PNR_RUN) flow/views/abstract_check.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(VIEW_CHECKS)/source_%.tsv: $(VIEWS)/MANIFEST flow/views/port_slack.tcl
	@mkdir -p $(@D)
	$(call view_slack,$(VIEW_OPENROAD),$(view_corner),$(LAYOUT_SDC),VIEW_DEF=$(LAYOUT)/final.def SIGNOFF_MODE=$(view_mode) SIGNOFF_CORNER=$(view_corner))

$(VIEW_CHECKS)/handoff_%.tsv: $(VIEWS)/MANIFEST flow/views/port_slack.tcl
	@mkdir -p $(@D)
	$(call view_slack,$(VIEW_OPENROAD),$(view_corner),$(VIEWS)/$(DESIGN)_$*.sdc,VIEW_DEF=$(LAYOUT)/final.def)

$(VIEW_CHECKS)/sdc_%.log: $(VIEW_CHECKS)/source_%.tsv $(VIEW_CHECKS)/handoff_%.tsv flow/views/compare_slacks.py
	python3 flow/views/compare_slacks.py --label "constraints $*" --tolerance $(VIEW_SDC_TOLERANCE) \
	    --reference $(word 1,$^) --candidate $(word 2,$^) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The functional constraints without driving cells or reference pins, which the wrapper of the
# model can't name. The model's checks already hold the block's derates, and its delay arcs take
# the global derates as any cell does, so the wrapper keeps those and drops the SRAMs' own.
$(VIEW_CHECKS)/flat_%.sdc: $(VIEWS)/MANIFEST
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS)/$(DESIGN)_func_$*.sdc > $@

$(VIEW_CHECKS)/block_%.sdc: $(VIEW_CHECKS)/flat_%.sdc
	sed -e '/^set_timing_derate .*get_lib_cells/d' $< > $@

$(VIEW_CHECKS)/flat_%.tsv: $(VIEW_CHECKS)/flat_%.sdc flow/views/port_slack.tcl
	$(call view_slack,$(PNR_RUN),$*,$<)

$(VIEW_CHECKS)/block_%.tsv: $(VIEW_CHECKS)/block_%.sdc flow/views/port_slack.tcl
	$(call view_slack,$(PNR_RUN),$*,$<,MODEL_LIB=$(VIEWS)/$(DESIGN)_$*.lib)

$(VIEW_CHECKS)/model_%.log: $(VIEW_CHECKS)/flat_%.tsv $(VIEW_CHECKS)/block_%.tsv flow/views/compare_slacks.py
	python3 flow/views/compare_slacks.py --label "model $*" --tolerance $(VIEW_MODEL_TOLERANCE) \
	    --relative $(VIEW_MODEL_SHARE) --reference $(word 1,$^) --candidate $(word 2,$^) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
