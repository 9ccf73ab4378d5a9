# TECHNOLOGY SET-UP
TECH        := $(BUILD)/tech
KIT         := $(PDK_ROOT)/sky130A
PLATFORM    := $(FLOW_HOME)/platforms/sky130hd
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYER_RC    := $(foreach rc,min nom max,$(TECH)/layer_rc_$(rc).tcl)
TECH_FILES  := $(TECH)/tech.tcl $(LAYER_RC)
# Named one by one, since a wildcard finds nothing in a clean checkout when make starts.
TECH_VIEWS  := $(TECH)/lef/sky130_fd_sc_hd_merged.lef \
               $(foreach macro,$(SRAM_MACROS),$(TECH)/lef/$(macro).lef $(TECH)/lib/$(macro)_TT_1p8V_25C.lib)

.PHONY: tech

tech: $(TECH_FILES)

# The set-up is redone when a script's content changes, not its date.
$(TECH)/setup.inputs: flow/setup/sram_views.py flow/setup/tech.py flow/setup/layer_rc.py inputs-force
	@mkdir -p $(@D)
	@md5sum $(filter-out inputs-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

inputs-force:

$(TECH)/views.done: $(TECH)/setup.inputs
	mkdir -p $(TECH)
	python3 flow/setup/sram_views.py --kit $(KIT)/libs.ref/sky130_sram_macros --out $(TECH) $(SRAM_MACROS)
	touch $@

$(TECH)/tech.tcl: $(TECH)/setup.inputs $(TECH)/views.done
	python3 flow/setup/tech.py --cell-lib $(KIT)/libs.ref/sky130_fd_sc_hd/lib \
	    --tech-lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef --cell-lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    --views $(TECH) --corners $(CORNERS) --macros $(SRAM_MACROS) --out $@

$(LAYER_RC) &: $(TECH)/setup.inputs
	python3 flow/setup/layer_rc.py --rules '$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.{rc}.calibre' \
	    --tech-lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef --out $(TECH)/layer_rc.tcl

$(TECH_VIEWS): $(TECH)/tech.tcl ;
