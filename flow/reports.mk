# REPORTS ON SIGN-OFF'S PARASITICS
# The SPEF of each corner is the hand-off view, OpenROAD's extraction as sign-off's.
REPORT_THREADS := 4
REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
REPORT_RUN      = openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
REPORT_ENV      = DESIGN_CONFIG=$(LAYOUT_CONFIG) TECH_DIR=$(TECH) SDC_FILES="$(LAYOUT_SDC)" DEF_FILE=$(LAYOUT)/final.def

.PHONY: spef port-timing clock-signoff sram-slew port-nets

# The final stage writes its DEF beside its database.
$(LAYOUT)/final.def: $(LAYOUT)/final.odb ;

spef: $(foreach corner,$(REPORT_CORNERS),$(LAYOUT)/$(DESIGN)_$(corner).spef)

# PORT TIMING
# The stream ports against clocks that carry host fetch's and the formatter's latency. The slow
# corner's report goes first, since the other corners scale the neighbours' latency from it.
# A report counts once its verdict line is written, and the target then checks every section.
PORT_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(LAYOUT)/port_timing_$(corner).rpt)
PORT_SECTIONS := "BLOCK mean arrival" "NEIGHBOUR latency" \
    $(foreach group,segment_inputs segment_outputs stripe_inputs stripe_outputs,"PORTS $(group) setup" "PORTS $(group) hold") \
    "REGISTERS" "BALANCE" "PORT TIMING"
port_budget = $(shell python3 -c 'import sys, tomllib; \
    ports = tomllib.load(open("signoff/$(DESIGN).limits.toml", "rb"))["timing"]["port"]; \
    print(next(port[sys.argv[2]][1] for port in ports if port["name"] == sys.argv[1]))' '$(1)' '$(2)')

$(LAYOUT)/port_timing_%.rpt: $(LAYOUT)/final.def $(LAYOUT)/$(DESIGN)_%.spef scripts/port_neighbours.tcl \
    $(LAYOUT_SDC) signoff/$(DESIGN).limits.toml
	$(REPORT_ENV) CORNER=$* SPEF_FILE=$(LAYOUT)/$(DESIGN)_$*.spef \
	    SLOW_REPORT=$(LAYOUT)/port_timing_ss_100C_1v60.rpt \
	    SEGMENT_INPUT_BUDGET=$(call port_budget,s_axis_*,input_ns) \
	    SEGMENT_OUTPUT_BUDGET=$(call port_budget,s_axis_*,output_ns) \
	    STRIPE_INPUT_BUDGET=$(call port_budget,m_axis_*,input_ns) \
	    STRIPE_OUTPUT_BUDGET=$(call port_budget,m_axis_*,output_ns) \
	    REPORT_FILE=$@.partial TABLE_FILE=$(@:.rpt=.tsv) \
	    $(REPORT_RUN) scripts/port_neighbours.tcl > $(@:.rpt=.log) 2>&1 || true
	@grep -q "^PORT TIMING \(PASS\|FAIL\)$$" $@.partial || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.partial $@

$(LAYOUT)/port_timing_tt_025C_1v80.rpt $(LAYOUT)/port_timing_ff_n40C_1v95.rpt: $(LAYOUT)/port_timing_ss_100C_1v60.rpt

port-timing: $(PORT_REPORTS)
	@status=0; \
	for report in $^; do \
	  for section in $(PORT_SECTIONS); do \
	    grep -q "^$$section" $$report || { echo "$$report has no section '$$section'"; status=1; }; \
	  done; \
	  grep -h "^CORNER\|^PORTS\|^REGISTERS\|^BALANCE\|^PORT TIMING" $$report; \
	  grep -q "^PORT TIMING PASS" $$report || status=1; \
	done; \
	exit $$status

# CLOCK ON THE SIGN-OFF PARASITICS
# Insertion and skew of the core clock from the final DEF and the SPEF of each corner.
CLOCK_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(LAYOUT)/clock_$(corner).rpt)

$(LAYOUT)/clock_%.rpt: $(LAYOUT)/final.def $(LAYOUT)/$(DESIGN)_%.spef scripts/clock_parasitics.tcl $(LAYOUT_SDC)
	$(REPORT_ENV) CORNER=$* SPEF_FILE=$(LAYOUT)/$(DESIGN)_$*.spef REPORT_FILE=$@.partial \
	    $(REPORT_RUN) scripts/clock_parasitics.tcl > $(@:.rpt=.log) 2>&1 || true
	@grep -q "^CLOCK REPORT \(PASS\|FAIL\)$$" $@.partial || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.partial $@

clock-signoff: $(CLOCK_REPORTS)
	@status=0; \
	for report in $^; do \
	  grep -q "^CLOCK skew" $$report || { echo "$$report has no skew"; status=1; }; \
	  grep -h "^CLOCK" $$report; \
	  grep -q "^CLOCK REPORT PASS" $$report || status=1; \
	done; \
	exit $$status

# SRAM INPUT SLEW ON THE SIGN-OFF PARASITICS
# The macros' own 0.5 ns at every SRAM input, at the slow corner, where slews are longest.
$(LAYOUT)/sram_slew_ss_100C_1v60.rpt: $(LAYOUT)/final.def $(LAYOUT)/$(DESIGN)_ss_100C_1v60.spef scripts/sram_input_slew.tcl \
    $(LAYOUT_SDC)
	$(REPORT_ENV) CORNER=ss_100C_1v60 SPEF_FILE=$(LAYOUT)/$(DESIGN)_ss_100C_1v60.spef REPORT_FILE=$@.partial \
	    $(REPORT_RUN) scripts/sram_input_slew.tcl > $(@:.rpt=.log) 2>&1 || true
	@grep -q "^SRAM INPUTS \(PASS\|FAIL\)$$" $@.partial || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.partial $@

sram-slew: $(LAYOUT)/sram_slew_ss_100C_1v60.rpt
	@grep -h "^SRAM" $<
	@grep -q "^SRAM INPUTS PASS" $<

# PORT NETS ON THE SIGN-OFF PARASITICS
# Slowest edge and load of each port's net at the slow corner, for the integration notes. A
# report without a verdict: sign-off's electrical check holds the ports to the constraints'
# limits. The target fails if the report is missing its closing line.
$(LAYOUT)/port_nets_ss_100C_1v60.rpt: $(LAYOUT)/final.def $(LAYOUT)/$(DESIGN)_ss_100C_1v60.spef scripts/port_nets.tcl \
    $(LAYOUT_SDC)
	$(REPORT_ENV) CORNER=ss_100C_1v60 SPEF_FILE=$(LAYOUT)/$(DESIGN)_ss_100C_1v60.spef REPORT_FILE=$@.partial \
	    TABLE_FILE=$(@:.rpt=.tsv) $(REPORT_RUN) scripts/port_nets.tcl > $(@:.rpt=.log) 2>&1 || true
	@grep -q "^PORT NETS DONE$$" $@.partial || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.partial $@

port-nets: $(LAYOUT)/port_nets_ss_100C_1v60.rpt
	@grep -h "^PORT NETS" $<
