# LAYOUT
# Each stage reads the database that the stage before it saved and writes its own. A stage
# is redone when the content of one of its inputs changes: the .inputs file of a stage holds
# their checksums and is rewritten only when these differ.
LAYOUT        := $(BUILD)/$(ECO_PREFIX)layout
LAYOUT_BLOCK  := flow/$(DESIGN)
LAYOUT_CONFIG := $(LAYOUT_BLOCK)/config.tcl
LAYOUT_SDC    := $(sort $(wildcard constraints/*.sdc))
LAYOUT_TECH    = $(TECH_FILES) $(TECH)/layer_rc_min.tcl $(TECH_VIEWS)
LAYOUT_COMMON  = $(LAYOUT_CONFIG) flow/session.tcl $(LAYOUT_TECH) $(LAYOUT_SDC)
LAYOUT_ENV     = DESIGN_CONFIG=$(LAYOUT_CONFIG) LAYOUT_DIR=$(LAYOUT) TECH_DIR=$(TECH) NETLIST=$(NETLIST) \
                 SDC_FILES="$(LAYOUT_SDC)" PNR_HOOKS="$(PNR_HOOKS)"

.PHONY: grt eco views picture layout-check settings-check clock-report grt-overflow rc-correlation placement-estimate \
    mended-nets stage-margins layout-force

floorplan: $(LAYOUT)/floorplan.odb
place: $(LAYOUT)/place.odb
cts: $(LAYOUT)/cts.odb
grt: $(LAYOUT)/grt.odb
route: $(LAYOUT)/drt.odb
eco: $(LAYOUT)/eco.odb
final: $(LAYOUT)/final.odb $(LAYOUT)/final.gds

# STAGE INPUTS
# An ECO build starts from the frozen final layout and has stages of its own (eco/eco.mk).
ifeq ($(ECO),)
$(LAYOUT)/floorplan.inputs: $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_replace.tcl \
    $(LAYOUT_BLOCK)/macros.tcl $(LAYOUT_BLOCK)/pins.tcl $(NETLIST)
$(LAYOUT)/place.inputs: $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl scripts/endpoint_slack.tcl \
    $(wildcard $(LAYOUT_BLOCK)/place_regions.tcl $(LAYOUT_BLOCK)/route_regions.tcl) $(LAYOUT)/floorplan.odb
$(LAYOUT)/cts.inputs: $(LAYOUT_COMMON) flow/cts.tcl $(wildcard $(LAYOUT_BLOCK)/clock.tcl $(LAYOUT_BLOCK)/route_regions.tcl) flow/clock_balance.tcl \
    scripts/clock_report.tcl scripts/endpoint_slack.tcl \
    $(LAYOUT)/place.odb
$(LAYOUT)/grt.inputs: $(LAYOUT_COMMON) flow/route.tcl $(wildcard $(LAYOUT_BLOCK)/route_regions.tcl) \
    scripts/clock_report.tcl scripts/endpoint_slack.tcl \
    $(LAYOUT)/cts.odb
$(LAYOUT)/drt.inputs: $(LAYOUT_COMMON) flow/route.tcl $(LAYOUT)/grt.odb
$(LAYOUT)/eco.inputs: $(LAYOUT_COMMON) flow/eco.tcl $(PNR_HOOKS) $(LAYOUT)/drt.odb
$(LAYOUT)/limits.inputs: $(LAYOUT_COMMON) flow/limits.tcl scripts/extract_rc.tcl $(LAYOUT)/eco.odb
endif
$(LAYOUT)/final.inputs: $(LAYOUT_COMMON) flow/final.tcl scripts/clock_report.tcl scripts/endpoint_slack.tcl \
    $(LAYOUT)/limits.odb

$(LAYOUT)/%.inputs: layout-force
	@mkdir -p $(@D)
	@md5sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout-force:

# STAGES
# A stage that fails keeps its database under another name for a look, and make stops.
define layout_stage
	$(LAYOUT_ENV) $(2) $(PNR_RUN) $(3) > $(LAYOUT)/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT)/$(1).log; mv -f $(LAYOUT)/$(1).odb $(LAYOUT)/$(1).failed.odb 2>/dev/null; exit 1; }
	grep -h "^FLOORPLAN\|^CLOCK\|CHECK\|^ROUTE\|^ECO\|^LIMITS\|^FINAL\|worst slack\|^tns" $(LAYOUT)/$(1).log || true
endef

ifeq ($(ECO),)
$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.inputs
	$(call layout_stage,floorplan,,flow/floorplan.tcl)

$(LAYOUT)/place.odb: $(LAYOUT)/place.inputs
	$(call layout_stage,place,,flow/place.tcl)

$(LAYOUT)/cts.odb: $(LAYOUT)/cts.inputs
	$(call layout_stage,cts,,flow/cts.tcl)

$(LAYOUT)/grt.odb: $(LAYOUT)/grt.inputs
	$(call layout_stage,grt,ROUTE_STAGE=grt,flow/route.tcl)

$(LAYOUT)/drt.odb: $(LAYOUT)/drt.inputs
	$(call layout_stage,drt,ROUTE_STAGE=drt,flow/route.tcl)

# The routed block is repaired once more on its own extracted wires before it is finished.
$(LAYOUT)/eco.odb: $(LAYOUT)/eco.inputs
	$(call layout_stage,eco,,flow/eco.tcl)

# Slew and load limits are mended once more on OpenROAD's extraction, which sign-off reads.
$(LAYOUT)/limits.odb: $(LAYOUT)/limits.inputs
	$(call layout_stage,limits,,flow/limits.tcl)

endif

$(LAYOUT)/final.odb: $(LAYOUT)/final.inputs
	$(call layout_stage,final,,flow/final.tcl)

include flow/views.mk

# REPORTS
LAYOUT_PICTURE_DEF ?= $(lastword $(wildcard $(addprefix $(LAYOUT)/,floorplan.def place.def cts.def grt.def drt.def final.def)))

picture:
	DESIGN_CONFIG=$(LAYOUT_CONFIG) TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT_PICTURE_DEF) IMAGE_FILE=$(LAYOUT)/$(DESIGN).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(LAYOUT)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT)/picture.log; exit 1; }
	@echo "picture of $(LAYOUT_PICTURE_DEF): $(LAYOUT)/$(DESIGN).png"

# The settings tables of the flow document give the configuration's values.
settings-check:
	python3 scripts/settings_check.py --config $(LAYOUT_CONFIG) --doc doc/flow.rst

layout-check: $(LAYOUT)/place.odb
	$(LAYOUT_ENV) STAGE=place $(PNR_RUN) scripts/floorplan_check.tcl

clock-report: $(LAYOUT)/cts.odb
	$(LAYOUT_ENV) STAGE=$(or $(CLOCK_STAGE),cts) $(PNR_RUN) scripts/clock_report.tcl

# Detailed routing is meant to start from global routes with no overflow.
grt-overflow: $(LAYOUT)/grt.odb
	grep -h "^ROUTE global overflow" $(LAYOUT)/grt.log
	grep -q "^ROUTE global overflow on 0 gcell edges" $(LAYOUT)/grt.log

# SLACK ON SIGN-OFF'S PARASITICS
# OpenROAD's extraction with the kit's maximum rules, as sign-off reads it, on the detailed routes
# (the netlist of global route) and on the final layout.
EXTRACT_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(LAYOUT)/drt_ss_100C_1v60.spef: $(LAYOUT)/drt.odb scripts/extract_rc.tcl
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/drt.def LAYER_RC=$(TECH)/layer_rc_max.tcl RULES=$(EXTRACT_MAX) SPEF_FILE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/extract_rc.tcl > $(LAYOUT)/drt_extract.log 2>&1 \
	    || { tail -20 $(LAYOUT)/drt_extract.log; exit 1; }

# The flow's own mode on the detailed routes, to compare with its global-route estimate, and the
# functional mode on the final layout, against which each stage's loss is counted.
$(LAYOUT)/drt_extracted_slack.tsv: $(LAYOUT)/drt_ss_100C_1v60.spef scripts/extracted_slack.tcl scripts/endpoint_slack.tcl
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/drt.def SPEF_FILE=$< SDC_FILES="$(LAYOUT_SDC)" TIMING_MODE=flow SLACK_FILE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/extracted_slack.tcl > $(LAYOUT)/drt_slack.log 2>&1 \
	    || { tail -20 $(LAYOUT)/drt_slack.log; exit 1; }

$(LAYOUT)/final_extracted_slack.tsv: $(LAYOUT)/$(DESIGN)_ss_100C_1v60.spef scripts/extracted_slack.tcl scripts/endpoint_slack.tcl
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/final.def SPEF_FILE=$< SDC_FILES="$(LAYOUT_SDC)" TIMING_MODE=func SLACK_FILE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/extracted_slack.tcl > $(LAYOUT)/final_extracted.log 2>&1 \
	    || { tail -20 $(LAYOUT)/final_extracted.log; exit 1; }

rc-correlation: $(LAYOUT)/grt.odb $(LAYOUT)/drt_extracted_slack.tsv
	python3 scripts/rc_correlation.py --estimate $(LAYOUT)/grt_slack.tsv --extracted $(LAYOUT)/drt_extracted_slack.tsv

# PLACEMENT ESTIMATES AGAINST EXTRACTION
# The placement estimate of the detailed routes' own netlist and placement, with and without the
# flow's wire factors, against OpenROAD's extraction of those routes: net by net (routed length,
# capacitance and resistance by region of the floorplan) and endpoint by endpoint.
ESTIMATE_FACTORS = $(shell sed -n 's/^set estimate_\(cap\|res\)_factor \([0-9.]*\).*/\2/p' $(LAYOUT_CONFIG))

$(LAYOUT)/drt_estimate_%.tsv: $(LAYOUT)/drt.odb scripts/estimated_slack.tcl $(LAYOUT_CONFIG)
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/drt.def LAYER_RC=$(TECH)/layer_rc_max.tcl SDC_FILES="$(LAYOUT_SDC)" \
	    WIRE_FACTORS="$(if $(filter plain,$*),1 1,$(ESTIMATE_FACTORS))" SPEF_FILE=$(@:.tsv=.spef) SLACK_FILE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/estimated_slack.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -20 $(@:.tsv=.log); exit 1; }

$(LAYOUT)/drt_nets.tsv: $(LAYOUT)/drt.odb scripts/net_detour.tcl
	TECH_DIR=$(TECH) DEF_FILE=$(LAYOUT)/drt.def DETOUR_FILE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/net_detour.tcl > $(LAYOUT)/drt_nets.log 2>&1 \
	    || { tail -20 $(LAYOUT)/drt_nets.log; exit 1; }

placement-estimate: $(LAYOUT)/drt_nets.tsv $(LAYOUT)/drt_estimate_plain.tsv $(LAYOUT)/drt_estimate_flow.tsv \
    $(LAYOUT)/drt_extracted_slack.tsv $(LAYOUT)/drt_ss_100C_1v60.spef
	python3 scripts/net_detour.py --pins $(LAYOUT)/drt_nets.tsv --def $(LAYOUT)/drt.def \
	    --estimate $(LAYOUT)/drt_estimate_plain.spef --extracted $(LAYOUT)/drt_ss_100C_1v60.spef
	@echo "endpoints, placement estimate without factors:"
	python3 scripts/rc_correlation.py --estimate $(LAYOUT)/drt_estimate_plain.tsv --extracted $(LAYOUT)/drt_extracted_slack.tsv \
	    | tail -2 || true
	@echo "endpoints, placement estimate with the factors $(ESTIMATE_FACTORS):"
	python3 scripts/rc_correlation.py --estimate $(LAYOUT)/drt_estimate_flow.tsv --extracted $(LAYOUT)/drt_extracted_slack.tsv \
	    | tail -2

# NETS MENDED AFTER ROUTING
# Nets over their slew limit on the extraction of the detailed routes and how the routed repair
# mended each, then the nets that the limits stage mended, with their lengths, congestion and
# region. The saved stages are read as they are, with no rule to rebuild them, so that the
# report runs on a copied layout folder.
MENDED_TABLES = $(LAYOUT)/mended_nets

mended-nets: private THREADS := 4
mended-nets:
	@mkdir -p $(MENDED_TABLES)
	for stage in drt eco limits; do \
	  TECH_DIR=$(TECH) LAYOUT_DIR=$(LAYOUT) TABLE_DIR=$(MENDED_TABLES) SDC_FILES="$(LAYOUT_SDC)" STAGE=$$stage \
	      $(PNR_RUN) scripts/mended_nets.tcl > $(MENDED_TABLES)/$$stage.log 2>&1 \
	      || { tail -20 $(MENDED_TABLES)/$$stage.log; exit 1; }; \
	done
	python3 scripts/mended_nets.py --layout $(LAYOUT) --tables $(MENDED_TABLES) \
	    --out $(LAYOUT)/mended_nets.tsv --summary $(LAYOUT)/mended_nets.txt

stage-margins: $(LAYOUT)/final_extracted_slack.tsv
	python3 scripts/stage_margins.py --config $(LAYOUT_CONFIG) --extracted $< \
	    $(foreach stage,place cts grt,--stage $(stage)=$(LAYOUT)/$(stage)_slack.tsv)
