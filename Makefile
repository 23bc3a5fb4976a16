# Honfleur-CTE build

BUILD ?= build
FLOW := $(BUILD)/flow

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/netsim.mk
-include tools/present.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: region-picture signoff ci route-check reset-report test-route-check test-route-check-items all floorplan pdn scan place check-floorplan test-check-floorplan picture FORCE
.PHONY: cts route repair balance eco close gds skew-table shift-padding clock-report test-clock-report lane-report test-lane-report route-picture
.PHONY: clock-power test-clock-power handoff test-handoff final-picture routed-picture decap-table test-decap-table decap-report test-decap-report spare-report test-spare-report

.DEFAULT_GOAL := all
all: gds handoff check-floorplan clock-report lane-report decap-report spare-report

FORCE:

# kit
ifndef PDK_ROOT
$(error PDK_ROOT must name the folder that holds sky130A)
endif
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_KIT := $(KIT)/sky130_fd_sc_hd
SRAM_KIT := $(KIT)/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/honfleur_cte.v)
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(FLOW)/lef/sky130_fd_sc_hd.lef
CELL_LIB_SLOW := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FAST := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SRAM_LEFS := $(SRAMS:%=$(FLOW)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(FLOW)/lib/%_TT_1p8V_25C.lib)

# cell and macro layouts, layer map and Python, for the GDS and the closing stage's search for holes
CELL_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_KIT)/gds/%.gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
PYTHON_EXE ?= python3

# PLACE_SEED, when set, gives global placement another seed (a trial of the arrangement)
PLACE_SEED ?=

PNR_ENV = RESULTS_DIR=$(FLOW) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  CELL_LIB_SLOW=$(CELL_LIB_SLOW) CELL_LIB_FAST=$(CELL_LIB_FAST) RC_RULES_SLOW=$(RC_RULES_SLOW) \
  RC_RULES_FAST=$(RC_RULES_FAST) SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)" PLACE_SEED=$(PLACE_SEED) \
  PYTHON_EXE=$(PYTHON_EXE) CELL_GDS="$(CELL_GDS)" LAYER_MAP=$(LAYER_MAP)

# SRAM timing views without the 0.04 ns pin transition limit that no cell meets
$(FLOW)/lib/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# SRAM views with a gate area on every input pin, which the kit's leave out, so that the router sees the antenna
# ratio of the nets into the macros
$(FLOW)/lef/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Cell views without the gate area that the kit's LEF gives the antenna diode's pin, which made every diode
# count as a gate and hid antenna violations that sign-off sees
$(FLOW)/lef/sky130_fd_sc_hd.lef: $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
	mkdir -p $(@D)
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

# Content stamps: a stage is redone when the sum of its inputs changes,
# whatever their dates.
$(FLOW)/stamps/%.sum: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo '$(PNR_SETTINGS) $(PNR_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_common := flow/common.tcl flow/extract.tcl tools/pnr.mk $(PNR_HOOKS) $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(RC_RULES_SLOW) $(SRAM_LEFS) \
  $(SRAM_LIBS)

# $(call stage,FILE,NAME,INPUTS,REPORTS): flow/NAME.tcl turns its inputs into FILE.odb and FILE.def
define stage
$(2)_inputs := $(3) flow/$(2).tcl $$(flow_common)
$$(FLOW)/$(1).odb $$(FLOW)/$(1).def $(4) &: $$(FLOW)/stamps/$(2).sum
	$$(call pnr_run,flow/$(2).tcl,$$(FLOW)/logs/$(1).log)
$(2): $$(FLOW)/$(1).odb
endef

# stages
$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_pdn,pdn,$(FLOW)/1_floorplan.odb))
$(eval $(call stage,3_scan,scan,$(FLOW)/2_pdn.odb $(SDC_FUNC)))
$(eval $(call stage,4_place,place,$(FLOW)/3_scan.odb flow/scan_chains.tcl flow/reset_tree.tcl flow/spares.tcl flow/regions.tcl \
  $(SDC_FUNC),$(FLOW)/reports/4_place_timing.rpt $(FLOW)/reports/4_place_regions.txt))
$(eval $(call stage,5_cts,cts,$(FLOW)/4_place.odb $(SDC_FUNC),$(FLOW)/reports/5_cts_timing.rpt))
$(eval $(call stage,6_route,route,$(FLOW)/5_cts.odb $(SDC_FUNC),$(FLOW)/6_global.odb $(FLOW)/6_global.def $(FLOW)/reports/6_route_timing.rpt))
$(eval $(call stage,7_repair,repair,$(FLOW)/6_route.odb $(SDC_FUNC),$(FLOW)/reports/7_repair_timing.rpt \
  $(FLOW)/7_repair_ss_100C_1v60.spef $(FLOW)/7_repair_ff_n40C_1v95.spef))

$(eval $(call stage,7_balance,balance,$(FLOW)/7_repair.odb $(FLOW)/7_repair_ss_100C_1v60.spef \
  $(FLOW)/7_repair_ff_n40C_1v95.spef $(SDC_FUNC),$(FLOW)/reports/7_balance_timing.rpt \
  $(FLOW)/7_balance_ss_100C_1v60.spef $(FLOW)/7_balance_ff_n40C_1v95.spef))

# hold in mode shift, which the ECO stage pads
shift_hold_inputs := $(FLOW)/7_balance.odb $(FLOW)/7_balance_ss_100C_1v60.spef $(FLOW)/7_balance_ff_n40C_1v95.spef $(SDC_SHIFT) \
  flow/shift_hold.tcl $(flow_common)
$(FLOW)/reports/7_shift_hold.txt $(FLOW)/reports/7_shift_hold_classes.txt &: $(FLOW)/stamps/shift_hold.sum
	$(call pnr_run,flow/shift_hold.tcl,$(FLOW)/logs/7_shift_hold.log)

$(eval $(call stage,8_eco,eco,$(FLOW)/7_balance.odb $(FLOW)/7_balance_ss_100C_1v60.spef \
  $(FLOW)/7_balance_ff_n40C_1v95.spef $(FLOW)/reports/7_shift_hold.txt $(SDC_FUNC),$(FLOW)/reports/8_eco_timing.rpt \
  $(FLOW)/8_eco_ss_100C_1v60.spef $(FLOW)/8_eco_ff_n40C_1v95.spef))

# last repair on the ECO stage's layout
$(eval $(call stage,9_close,close,$(FLOW)/8_eco.odb $(FLOW)/8_eco_ss_100C_1v60.spef \
  $(FLOW)/8_eco_ff_n40C_1v95.spef $(SDC_FUNC) flow/gds.py flow/holes.py $(CELL_GDS) $(LAYER_MAP),$(FLOW)/reports/9_close_timing.rpt))

# $(call extract_run,DEF,CORNER,RULES,SPEF): parasitics of a layout at one corner, in a session of its own
extract_run = @echo 'extraction: $(4)' && $(PNR_ENV) EXTRACT_DEF=$(1) EXTRACT_CORNER=$(2) EXTRACT_RULES=$(3) EXTRACT_SPEF=$(4) \
  openroad -no_splash -exit flow/extract.tcl > $(FLOW)/logs/extract_$(notdir $(4)).log 2>&1 || \
  { tail -n 20 $(FLOW)/logs/extract_$(notdir $(4)).log; exit 1; }

# final layout, and its parasitics by the extractor that sign-off runs, max rules at ss and min rules at ff
FINAL_SPEF := $(FLOW)/final_ss_100C_1v60.spef $(FLOW)/final_ff_n40C_1v95.spef
$(FLOW)/final_ss_100C_1v60.spef: EXTRACT_RULES = $(RC_RULES_SLOW)
$(FLOW)/final_ff_n40C_1v95.spef: EXTRACT_RULES = $(RC_RULES_FAST)
$(FINAL_SPEF): $(FLOW)/final_%.spef: $(FLOW)/final.def flow/extract.tcl $(RC_RULES_SLOW) $(RC_RULES_FAST)
	$(call extract_run,$<,$*,$(EXTRACT_RULES),$@)

$(FLOW)/final.def: $(FLOW)/9_close.def
	cp $< $@

gds: $(FLOW)/final.gds
$(FLOW)/final.gds: $(FLOW)/final.def flow/gds.py $(CELL_GDS) $(SRAM_LEFS)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" LAYER_MAP=$(LAYER_MAP) \
	  $(PYTHON_EXE) flow/gds.py $< $@ > $(FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW)/logs/gds.log; exit 1; }
	@cat $(FLOW)/logs/gds.log

# hand-off views of the final layout
HANDOFF := $(BUILD)/handoff
CELL_LIB_TYPICAL := $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
HANDOFF_LEF := $(HANDOFF)/honfleur_cte.lef
HANDOFF_NETLISTS := $(HANDOFF)/honfleur_cte.v $(HANDOFF)/honfleur_cte_power.v
HANDOFF_SDCS := $(HANDOFF)/honfleur_cte_func.sdc $(HANDOFF)/honfleur_cte_shift.sdc
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/honfleur_cte_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF)/honfleur_cte_%.spef)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) CELL_LIB_TYPICAL=$(CELL_LIB_TYPICAL) RC_RULES_TYPICAL=$(RC_RULES_TYPICAL)
HANDOFF_GDS := $(HANDOFF)/honfleur_cte.gds
HANDOFF_LANE_REPORT := $(HANDOFF)/honfleur_cte_lane_report.txt
HANDOFF_CHECK = HANDOFF_RTL=rtl/honfleur_cte.sv HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLISTS="$(HANDOFF_NETLISTS)" \
  HANDOFF_SDCS="$(HANDOFF_SDCS)" HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
  CELL_LIB_TYPICAL=$(CELL_LIB_TYPICAL)
handoff_inputs := $(FLOW)/9_close.odb flow/handoff.tcl $(flow_common)

# $(call handoff_verdicts,LOG), right after a read-back step: its PASS and FAIL lines, the end of its log if it could
# not say why it failed, and the worse exit status in status
handoff_verdicts = result=$$?; grep -E '^(PASS|FAIL)' $(1); \
  if [ $$result -ne 0 ] && ! grep -q '^FAIL' $(1); then tail -n 5 $(1); fi; \
  if [ $$result -gt $$status ]; then status=$$result; fi

# The lane report is written beside the views. The views are then read back: ports against the RTL, abstract pins
# against the GDS, and at each corner, in a session of its own, the constraints of both modes on the netlist and the
# parasitics, and the timing model against the routed netlist's own timing.
handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(FINAL_SPEF)
	@status=0; \
	  ( $(call lane_report,$(FLOW)/9_close.odb,final,$(HANDOFF_LANE_REPORT)) ) > /dev/null; \
	  $(call handoff_verdicts,$(HANDOFF_LANE_REPORT)); \
	  ( $(call pnr_report,scripts/handoff_check.tcl,$(HANDOFF_CHECK),$(FLOW)/logs/handoff_check.log) ) > /dev/null; \
	  $(call handoff_verdicts,$(FLOW)/logs/handoff_check.log); \
	  $(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF_LEF) $(HANDOFF_GDS) $(LAYER_MAP) > $(FLOW)/logs/handoff_pins.log 2>&1; \
	  $(call handoff_verdicts,$(FLOW)/logs/handoff_pins.log); \
	  for corner in $(HANDOFF_CORNERS); do \
	    ( $(call pnr_report,scripts/handoff_timing.tcl,$(HANDOFF_CHECK) HANDOFF_CORNER=$$corner,$(FLOW)/logs/handoff_timing_$$corner.log) ) \
	      > /dev/null; $(call handoff_verdicts,$(FLOW)/logs/handoff_timing_$$corner.log); \
	  done; exit $$status

$(HANDOFF_GDS): $(FLOW)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLISTS): private PNR_ENV += $(HANDOFF_ENV) HANDOFF_VIEW=layout
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(handoff_inputs)
	$(call pnr_run,flow/handoff.tcl,$(FLOW)/logs/handoff_layout.log)

# constraints of each mode, written with the reference registers that they find on the final layout
$(HANDOFF_SDCS): private PNR_ENV += $(HANDOFF_ENV) HANDOFF_VIEW=$*
$(HANDOFF_SDCS): $(HANDOFF)/honfleur_cte_%.sdc: $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_SPEF) $(handoff_inputs)
	$(call pnr_run,flow/handoff.tcl,$(FLOW)/logs/handoff_$*.log)

# parasitics of each corner; the flow extracts ss and ff, typical ones are extracted here
$(HANDOFF)/honfleur_cte_%.spef: $(FLOW)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/honfleur_cte_tt_025C_1v80.spef: private PNR_ENV += $(HANDOFF_ENV) HANDOFF_VIEW=extraction
$(HANDOFF)/honfleur_cte_tt_025C_1v80.spef: $(RC_RULES_TYPICAL) $(handoff_inputs)
	$(call pnr_run,flow/handoff.tcl,$(FLOW)/logs/handoff_extraction.log)

# timing models, one session a corner
$(HANDOFF_LIBS): private PNR_ENV += $(HANDOFF_ENV) HANDOFF_VIEW=$*
$(HANDOFF_LIBS): $(HANDOFF)/honfleur_cte_%.lib: $(HANDOFF)/honfleur_cte_%.spef $(HANDOFF)/honfleur_cte_func.sdc \
  $(CELL_LIB_FAST) $(CELL_LIB_TYPICAL) $(handoff_inputs)
	$(call pnr_run,flow/handoff.tcl,$(FLOW)/logs/handoff_$*.log)

# Each read-back must fail with exit status 1 on its bad view, and on nothing else: an abstract that lacks one port of
# the RTL, the abstract with trig_out moved, constraints that name a port that the block lacks, and the ss timing
# model with the clock-to-output of trig_out changed. The edited views are made from the present ones.
HANDOFF_TESTS := $(FLOW)/handoff_tests
test-handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
	@( $(call pnr_report,scripts/handoff_check.tcl,$(HANDOFF_CHECK) HANDOFF_LEF=tests/cases/handoff_no_trig_out.lef,$(FLOW)/logs/handoff_check_missing.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 1 ]; then echo "hand-off check ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL lef tests/cases/handoff_no_trig_out.lef: 1 missing: trig_out$$' $(FLOW)/logs/handoff_check_missing.log
	@test $$(grep -c '^FAIL' $(FLOW)/logs/handoff_check_missing.log) -eq 1
	@echo "hand-off check fails on tests/cases/handoff_no_trig_out.lef as it should"
	@mkdir -p $(HANDOFF_TESTS)
	@sed -f tests/cases/handoff_moved_pin.sed $(HANDOFF_LEF) > $(HANDOFF_TESTS)/honfleur_cte.lef
	@$(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF_TESTS)/honfleur_cte.lef $(HANDOFF_GDS) $(LAYER_MAP) \
	  > $(FLOW)/logs/handoff_pins_moved.log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "hand-off pin check ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL gds pins: .*; 1 misses, first trig_out on met[0-9] at 0 0 0.8 0.3: no pin shape and no label$$' \
	  $(FLOW)/logs/handoff_pins_moved.log
	@echo "hand-off pin check fails on tests/cases/handoff_moved_pin.sed as it should"
	@( $(call pnr_report,scripts/handoff_timing.tcl,$(HANDOFF_CHECK) HANDOFF_CORNER=ss_100C_1v60 \
	  HANDOFF_SDCS="$(HANDOFF)/honfleur_cte_func.sdc tests/cases/handoff_missing_port.sdc",$(FLOW)/logs/handoff_timing_missing.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 1 ]; then echo "hand-off timing check ended with $$status, not 1"; exit 1; fi
	@grep -q "^FAIL sdc handoff_missing_port at ss_100C_1v60: warnings on reading: 1, first .*'scan_enable' not found" \
	  $(FLOW)/logs/handoff_timing_missing.log
	@test $$(grep -c '^FAIL' $(FLOW)/logs/handoff_timing_missing.log) -eq 1
	@echo "hand-off timing check fails on tests/cases/handoff_missing_port.sdc as it should"
	@sed -f tests/cases/handoff_shifted_arc.sed $(HANDOFF)/honfleur_cte_ss_100C_1v60.lib > $(HANDOFF_TESTS)/honfleur_cte_ss_100C_1v60.lib
	@( $(call pnr_report,scripts/handoff_timing.tcl,$(HANDOFF_CHECK) HANDOFF_CORNER=ss_100C_1v60 \
	  HANDOFF_LIBS=$(HANDOFF_TESTS)/honfleur_cte_ss_100C_1v60.lib,$(FLOW)/logs/handoff_timing_shifted.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 1 ]; then echo "hand-off timing check ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL model ss_100C_1v60 trigger: .*; 2 misses, first trig_out rising_edge rise early: model 9.0000, netlist' \
	  $(FLOW)/logs/handoff_timing_shifted.log
	@test $$(grep -c '^FAIL' $(FLOW)/logs/handoff_timing_shifted.log) -eq 1
	@echo "hand-off timing check fails on tests/cases/handoff_shifted_arc.sed as it should"

# clock insertion and skew, and the lane report, on the final layout with its extracted parasitics
CLOCK_DESIGN ?= $(FLOW)/9_close.odb
clock-report: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@$(call pnr_report,scripts/clock_report.tcl,CLOCK_INPUT=$(CLOCK_DESIGN) SPEF="$(FINAL_SPEF)" \
	  CLOCK_REPORT=$(FLOW)/reports/clock_report.txt,$(FLOW)/logs/clock_report.log)

# early and late core_clk leaves with what holds each back, for the clock tree record
skew-table: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@$(call pnr_report,scripts/skew_table.tcl,CLOCK_INPUT=$(CLOCK_DESIGN) SPEF="$(FINAL_SPEF)" \
	  SKEW_TABLE=$(FLOW)/reports/skew_table.txt,$(FLOW)/logs/skew_table.log) > /dev/null
	@sed -n '/^[0-9]* early leaves/,/^early sinks/p' $(FLOW)/reports/skew_table.txt

# delay cells that pad hold in mode shift, by class, with the hold and setup slack that the padded endpoints keep
shift-padding: $(CLOCK_DESIGN) $(FINAL_SPEF) $(FLOW)/reports/7_shift_hold.txt $(FLOW)/reports/7_shift_hold_classes.txt
	@$(call pnr_report,scripts/shift_padding.tcl,CHECK_DATABASE=$(CLOCK_DESIGN) SPEF="$(FINAL_SPEF)" \
	  SHIFT_HOLD_LIST=$(FLOW)/reports/7_shift_hold.txt SHIFT_HOLD_CLASSES=$(FLOW)/reports/7_shift_hold_classes.txt,$(FLOW)/logs/shift_padding.log)

# $(call lane_report,DESIGN,PARASITICS,REPORT,SETTINGS): one session a corner, each adding its section to REPORT, with
# the parasitics PARASITICS_CORNER.spef of the flow, or estimated when PARASITICS is empty; the worse exit status
LANE_CORNERS := ss_100C_1v60 ff_n40C_1v95
lane_report = rm -f $(3); status=0; \
  for corner in $(LANE_CORNERS); do \
    ( $(call pnr_report,scripts/lane_report.tcl,LANE_INPUT=$(1) LANE_CORNER=$$corner \
      SPEF=$(if $(2),$(FLOW)/$(2)_$$corner.spef) LANE_REPORT=$(3) $(4),$(FLOW)/logs/$(basename $(notdir $(3)))_$$corner.log) ); \
    result=$$?; if [ $$result -gt $$status ]; then status=$$result; fi; \
  done; exit $$status

lane-report: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@$(call lane_report,$(CLOCK_DESIGN),final,$(FLOW)/reports/lane_report.txt)

# Each report must fail with exit status 1 on a limit that the placed design misses, here tightened on purpose.
test-clock-report: $(FLOW)/5_cts.odb
	@( $(call pnr_report,scripts/clock_report.tcl,CLOCK_INPUT=$(FLOW)/5_cts.odb CLOCK_LIMITS="core_clk_skew 0.05",$(FLOW)/logs/clock_report_tight.log) ); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "clock report ended with $$status, not 1"; exit 1; fi
	@grep -q 'FAIL skew over 0.05' $(FLOW)/logs/clock_report_tight.log
	@echo "clock report fails on a skew limit of 0.05 ns as it should"

test-lane-report: $(FLOW)/5_cts.odb
	@( $(call lane_report,$(FLOW)/5_cts.odb,,$(FLOW)/reports/lane_report_tight.txt,LANE_LIMITS="within 0.01") ); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "lane report ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL spread within a lane at ss_100C_1v60: .*, at most 0.01 ns$$' $(FLOW)/reports/lane_report_tight.txt
	@echo "lane report fails on a spread limit of 0.01 ns as it should"

# The capacitance table is generated and committed. test-decap-table regenerates it beside the build and fails when
# it differs from the committed one.
decap-table:
	python3 scripts/decap_capacitance.py flow/decap_cells.tsv

test-decap-table:
	@mkdir -p $(FLOW)
	@python3 scripts/decap_capacitance.py $(FLOW)/decap_cells.tsv > /dev/null
	@diff flow/decap_cells.tsv $(FLOW)/decap_cells.tsv && echo "decap table matches a fresh run of its generator"

# decoupling capacitance of the decap cells on the final layout
decap-report: $(CLOCK_DESIGN) flow/decap_cells.tsv $(CELL_LEF) $(SRAM_LEFS) $(SRAM_LIBS)
	@$(call pnr_report,scripts/decap_report.tcl,CHECK_DATABASE=$(CLOCK_DESIGN),$(FLOW)/logs/decap_report.log)

# The report must fail with exit status 1 on a decap cell off the rails and on a master that the table lacks, and
# with exit status 2 when the table is missing.
test-decap-report: flow/decap_cells.tsv $(CELL_LEF) $(SRAM_LEFS) $(SRAM_LIBS)
	@( $(call pnr_report,scripts/decap_report.tcl,CHECK_DATABASE=tests/cases/decap_misses.def,$(FLOW)/logs/decap_report_misses.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 1 ]; then echo "decap report ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL masters: 1 decap masters not in the table: sky130_fd_sc_hd__lpflow_decapkapwr_4$$' $(FLOW)/logs/decap_report_misses.log
	@grep -q '^FAIL supplies: 1 decap cells .*, first decap_3 (sky130_fd_sc_hd__decap_8) VPWR on VGND$$' $(FLOW)/logs/decap_report_misses.log
	@test $$(grep -c '^FAIL' $(FLOW)/logs/decap_report_misses.log) -eq 2
	@echo "decap report fails on tests/cases/decap_misses.def as it should"
	@( $(call pnr_report,scripts/decap_report.tcl,CHECK_DATABASE=tests/cases/decap_misses.def DECAP_TABLE=$(FLOW)/no_decap_table.tsv,$(FLOW)/logs/decap_report_no_table.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 2 ]; then echo "decap report ended with $$status, not 2"; exit 1; fi
	@grep -q '^FAIL report could not run: table .*no_decap_table.tsv cannot be read$$' $(FLOW)/logs/decap_report_no_table.log
	@echo "decap report fails without its table as it should"

# spare cells of the final layout, each with its kind and place
spare-report: $(CLOCK_DESIGN) flow/spares.tcl
	@$(call pnr_report,scripts/spare_report.tcl,CHECK_DATABASE=$(CLOCK_DESIGN) SPARE_REPORT=$(FLOW)/reports/spares.tsv,$(FLOW)/logs/spare_report.log)

# The report must fail on a copy of the final layout with one fault of each kind in its spare cells.
test-spare-report: $(CLOCK_DESIGN) flow/spares.tcl tests/cases/spare_faults.tcl
	@$(call pnr_script,tests/cases/spare_faults.tcl,SPARE_INPUT=$(CLOCK_DESIGN) SPARE_OUTPUT=$(FLOW)/spare_faults.odb,$(FLOW)/logs/spare_faults.log)
	@( $(call pnr_report,scripts/spare_report.tcl,CHECK_DATABASE=$(FLOW)/spare_faults.odb SPARE_REPORT=$(FLOW)/reports/spare_faults.tsv,$(FLOW)/logs/spare_report_faults.log) ) \
	  > /dev/null; status=$$?; if [ $$status -ne 1 ]; then echo "spare report ended with $$status, not 1"; exit 1; fi
	@for item in ties clocks outputs dont_touch fixed reach; do \
	  grep -q "^FAIL $$item:" $(FLOW)/logs/spare_report_faults.log || { echo "spare report did not fail on $$item"; exit 1; }; done
	@echo "spare report fails on one fault of each kind as it should"

# routed design: legal, connected and routed, with no router marker, negative slack, or slew or load over the limits
# beyond what the pending list leaves open, and the closing stage's last coupling analysis clean
route-check: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@$(call pnr_report,scripts/route_check.tcl,CHECK_DATABASE=$(CLOCK_DESIGN) CHECK_DRC_REPORT=$(FLOW)/reports/9_close_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_LOG=$(FLOW)/logs/9_close.log CHECK_COUPLING_PATTERN=$(PNR_COUPLING_WARNING),$(FLOW)/logs/route_check.log)

# reset and test control trees, and the reset paths of both modes, on the final layout at ss
reset-report: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@$(call pnr_report,scripts/reset_report.tcl,CHECK_DATABASE=$(CLOCK_DESIGN),$(FLOW)/logs/reset_report.log)

# The route check must fail on a router report with a marker when no pending row lists routing, on a closing log
# without a coupling analysis, on one whose last analysis left nets at risk, on one whose last analysis changed the
# layout, on a repair's warning after the last analysis (release 1.0's, put behind a clean analysis line), and on
# mode shift's setup and hold at both corners under clock uncertainty beyond the shift period.
ROUTE_CHECK_WARNED := $(FLOW)/route_check_warned.log
test-route-check: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@cat tests/cases/close_clean_analysis.log $(PNR_COUPLING_EXCERPT) > $(ROUTE_CHECK_WARNED)
	@( $(call pnr_report,scripts/route_check.tcl,CHECK_DATABASE=$(CLOCK_DESIGN) CHECK_DRC_REPORT=tests/cases/router_marker.rpt \
	  CHECK_PENDING=/dev/null CHECK_LOG="tests/cases/close_no_analysis.log tests/cases/close_left_at_risk.log \
	  tests/cases/close_changed_layout.log $(ROUTE_CHECK_WARNED)" SDC_SHIFT=tests/cases/shift_tight.sdc \
	  CHECK_COUPLING_PATTERN=$(PNR_COUPLING_WARNING),$(FLOW)/logs/route_check_marker.log) ) > /dev/null; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "route check ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL routing: 1 router markers' $(FLOW)/logs/route_check_marker.log
	@grep -q '^FAIL coupling: no analysis .* in tests/cases/close_no_analysis.log' $(FLOW)/logs/route_check_marker.log
	@grep -q '^FAIL coupling: the last analysis left 2 nets at risk in tests/cases/close_left_at_risk.log' \
	  $(FLOW)/logs/route_check_marker.log
	@grep -q '^FAIL coupling: the last analysis changed the layout in tests/cases/close_changed_layout.log' \
	  $(FLOW)/logs/route_check_marker.log
	@grep -q '^FAIL coupling: 1 warnings after the last analysis.* in $(ROUTE_CHECK_WARNED)' $(FLOW)/logs/route_check_marker.log
	@for item in "ss_100C_1v60 setup" "ss_100C_1v60 hold" "ff_n40C_1v95 setup" "ff_n40C_1v95 hold"; do \
	  grep -q "^FAIL slack: mode shift, $$item worst slack -" $(FLOW)/logs/route_check_marker.log || \
	  { echo "route check did not fail on mode shift's $$item"; exit 1; }; done
	@echo "route check fails on tests/cases/router_marker.rpt, on a closing log without an analysis, on one that left nets at risk, on one that changed the layout, on a warning after the last analysis and on mode shift's slack under tests/cases/shift_tight.sdc as it should"

# Under tight limits in both modes and tests/cases/shift_tight.sdc, with tests/cases/route_check_pending, the route
# check must leave open trig_out's hold at ff in mode shift and fail on that item's other endpoints, fail on a row
# whose figure is better than its item's slack, slew or load or that names fewer pins, leave open the shift slew items
# that a row covers, and say of a row with no item or no figure that it opens nothing.
ROUTE_CHECK_ITEMS := $(FLOW)/logs/route_check_items.log
test-route-check-items: $(CLOCK_DESIGN) $(FINAL_SPEF)
	@( $(call pnr_report,scripts/route_check.tcl,CHECK_DATABASE=$(CLOCK_DESIGN) CHECK_DRC_REPORT=/dev/null \
	  CHECK_PENDING=tests/cases/route_check_pending CHECK_LOG=tests/cases/close_clean_analysis.log \
	  SDC_FUNC=tests/cases/func_tight_limits.sdc SDC_SHIFT=tests/cases/shift_tight_limits.sdc \
	  CHECK_COUPLING_PATTERN=$(PNR_COUPLING_WARNING),$(ROUTE_CHECK_ITEMS)) ) > /dev/null; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "route check ended with $$status, not 1"; exit 1; fi
	@grep -q '^OPEN slack: mode shift, ff_n40C_1v95 hold at trig_out -[0-9.]* ns, within route_check_slack/shift/ff_n40C_1v95/hold/trig_out ' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not leave trig_out's hold at ff open"; exit 1; }
	@grep -q '^FAIL slack: mode shift, ff_n40C_1v95 hold worst slack -[0-9.]* ns; negative endpoints: [1-9][0-9]* not listed, 0 beyond their rows, 1 open$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not fail on the other endpoints of hold at ff"; exit 1; }
	@grep -q '^  trig_out -[0-9.]* ns, beyond route_check_slack/shift/ss_100C_1v60/hold/trig_out (at worst -0.019 ns)$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not fail on trig_out's hold at ss beyond its row"; exit 1; }
	@grep -q '^FAIL slack: mode shift, ss_100C_1v60 setup worst slack -[0-9.]* ns; negative endpoints: [0-9]* not listed, [1-9][0-9]* beyond their rows, [0-9]* open$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not fail on setup at ss beyond its row"; exit 1; }
	@grep -q '^FAIL limits: slew/func/ss_100C_1v60 at worst [0-9.]* ns on [0-9]* pins over the limit, beyond honfleur_cte:electrical:slew/func/ss_100C_1v60 (at worst 9.000 ns on 1 pin)$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not fail on the func slew row that names fewer pins"; exit 1; }
	@grep -q '^FAIL limits: capacitance/func/ss_100C_1v60 at worst [0-9.]* pF on [0-9]* pins over the limit, beyond honfleur_cte:electrical:capacitance/func/\* (at worst 0.001 pF on 100000 pins)$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not fail on the func load row with a better figure"; exit 1; }
	@grep -q '^OPEN limits: slew/shift/ss_100C_1v60 at worst [0-9.]* ns on [0-9]* pins over the limit, within honfleur_cte:electrical:slew/shift/\* ' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not leave the shift slew item open"; exit 1; }
	@grep -q '^NOTE pending: route_check_slack names no item, so it opens nothing here$$' $(ROUTE_CHECK_ITEMS) || \
	  { echo "route check did not say that the row with no item opens nothing"; exit 1; }
	@grep -q '^NOTE pending: honfleur_cte:slack:hold/shift/ss_100C_1v60 has no figure that this check reads, so it opens nothing here$$' \
	  $(ROUTE_CHECK_ITEMS) || { echo "route check did not say that the row with no figure opens nothing"; exit 1; }
	@echo "route check leaves open only the items and figures that tests/cases/route_check_pending lists, and fails beside them as it should"

# clock network power by part, from sign-off's per-instance power table of a whole run or of --only power
SIGNOFF_RUN ?= $(BUILD)/signoff/honfleur_cte
clock-power:
	$(PYTHON_EXE) scripts/clock_power.py $(SIGNOFF_RUN)/power/instances.tsv $(SIGNOFF_RUN)/report.json

test-clock-power:
	@! $(PYTHON_EXE) scripts/clock_power.py tests/cases/clock_power_short.tsv tests/cases/clock_power_report.json \
	  > /dev/null 2> $(BUILD)/clock_power_test.log
	@grep -q "the parts sum to 0.071 mW, sign-off's figure is 65.427 mW" $(BUILD)/clock_power_test.log
	@echo "clock power split fails on tests/cases/clock_power_short.tsv as it should"

# picture of the globally routed placement, before detailed routing
route-picture: $(FLOW)/6_global.png
$(FLOW)/6_global.png: $(FLOW)/6_global.def flow/picture.tcl
	@$(PNR_ENV) DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/logs/route_picture.log 2>&1

place:
	@sed '/^$$/q' $(FLOW)/reports/4_place_timing.rpt

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/4_place.odb
	@$(call pnr_check,$(FLOW)/4_place.odb,$(FLOW)/reports/check_floorplan.txt)

# The check must fail on a design that misses its targets, with exit status 1 (2 is a check that could not run).
test-check-floorplan:
	@( $(call pnr_check,tests/cases/floorplan_misses.def,$(FLOW)/reports/check_floorplan_misses.txt) ); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "check-floorplan ended with $$status, not 1"; exit 1; fi
	@grep -q '^FAIL macro_orientation' $(FLOW)/reports/check_floorplan_misses.txt
	@grep -q '^FAIL pin_sides' $(FLOW)/reports/check_floorplan_misses.txt
	@echo "check-floorplan fails on tests/cases/floorplan_misses.def as it should"

# layout picture of the final design
final-picture: $(FLOW)/final.png
$(FLOW)/final.png: $(FLOW)/final.def flow/picture.tcl
	@$(PNR_ENV) DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/logs/final_picture.log 2>&1

# picture of the routed layout with the power grid and the core_clk trunk
routed-picture: $(FLOW)/final_routed.png
$(FLOW)/final_routed.png: $(FLOW)/final.gds $(FLOW)/final.def flow/picture_routed.py
	$(PYTHON_EXE) flow/picture_routed.py $(FLOW)/final.gds $(FLOW)/final.def $@

# picture of the final layout with each cell coloured by its placement region or group, and the region boxes
region-picture: $(FLOW)/final_regions.png
$(FLOW)/final_regions.png: $(FLOW)/9_close.odb $(FLOW)/final.def $(FLOW)/reports/4_place_regions.txt \
  scripts/region_groups.tcl scripts/region_picture.py flow/regions.tcl
	@$(call pnr_script,scripts/region_groups.tcl,GROUPS_INPUT=$(FLOW)/9_close.odb \
	  GROUPS_REPORT=$(FLOW)/reports/4_place_regions.txt GROUPS_OUTPUT=$(FLOW)/reports/final_groups.txt,$(FLOW)/logs/region_groups.log)
	$(PYTHON_EXE) scripts/region_picture.py $(FLOW)/final.def $(FLOW)/reports/final_groups.txt $@ $(CELL_LEF) $(SRAM_LEFS)

# layout picture of the placed design
picture: $(FLOW)/4_place.png
$(FLOW)/4_place.png: $(FLOW)/4_place.def flow/picture.tcl
	@$(PNR_ENV) DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# sign-off
SIGNOFF_CONFIG := signoff/honfleur_cte.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv after a run whose figures are to stand
SIGNOFF_FLAGS ?=
ROUTED_NETLIST := $(BUILD)/netsim/9_close/honfleur_cte.v

# The whole sign-off on a design rebuilt from the sources, with the project's own checks. Every part runs even
# when an earlier one fails, and the target fails if any did.
signoff: gds
	@status=0; \
	  $(MAKE) -k handoff || status=1; \
	  $(MAKE) -k check-floorplan clock-report lane-report route-check reset-report shift-padding decap-report spare-report \
	    || status=1; \
	  $(MAKE) -k scan-sim reset-sim NETSIM_LAYOUT=$(FLOW)/9_close.odb || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  exit $$status

# Landing checks: the function checks on the sources, the flow at full size through detailed routing with its own
# checks and the hand-off views, the constraints and taps on the placed design, the netlist simulations, and
# equivalence of the routed netlist to the RTL, by the equivalence tool and by sign-off's equiv and rtl checks. Each
# step's run time is added to the step table, which the target prints at its end; the first three steps overlap.
CI_TIMES := $(BUILD)/ci_steps.txt
ci_step = /usr/bin/time -f '%e s  $(1)' -a -o $(CI_TIMES)
# The function checks on the sources need no layout, so they run beside the lane clear simulations and the layout
# flow, on the six cores that the flow's eight threads leave.
CI_FUNCTION_CORES := 6
ci: tools-present
	@mkdir -p $(BUILD) && rm -f $(CI_TIMES)
	$(call ci_step,sign-off lock design bench coverage mutants) signoff run $(SIGNOFF_CONFIG) \
	  --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci-function \
	  > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	  { $(call ci_step,lane clear simulations) $(MAKE) sim-verilator-clear_torn sim-clear-random && \
	    $(call ci_step,layout flow to the closing stage) $(MAKE) $(FLOW)/9_close.odb; }; layout=$$?; \
	  wait $$function; function=$$?; cat $(BUILD)/ci_function.log; \
	  [ $$layout -eq 0 ] && [ $$function -eq 0 ]
	$(call ci_step,route floorplan lane and clock checks) $(MAKE) route-check test-route-check test-route-check-items \
	  check-floorplan test-check-floorplan lane-report test-clock-report test-lane-report reset-report shift-padding
	$(call ci_step,decap spare and clock power checks) $(MAKE) decap-report test-decap-report test-decap-table \
	  spare-report test-spare-report test-clock-power
	$(call ci_step,hand-off views) $(MAKE) handoff test-handoff
	$(call ci_step,early sign-off) signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci-early
	$(call ci_step,scan and reset simulations) $(MAKE) scan-sim reset-sim NETSIM_LAYOUT=$(FLOW)/9_close.odb
	$(call ci_step,scan and reset simulation tests) $(MAKE) test-scan-sim test-reset-sim
	$(call ci_step,equivalence tool) $(MAKE) equiv EQUIV_NETLIST=$(ROUTED_NETLIST)
	$(call ci_step,sign-off equiv rtl) signoff run $(SIGNOFF_CONFIG) --only equiv,rtl -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci-equiv
	@echo "landing check steps:" && cat $(CI_TIMES)
