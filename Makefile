# Honfleur-CTE build

BUILD ?= build
FLOW := $(BUILD)/flow

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all floorplan pdn scan place check-floorplan test-check-floorplan picture FORCE

.DEFAULT_GOAL := all
all: place check-floorplan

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

TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
CELL_LIB_SLOW := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
SRAM_LEFS := $(SRAMS:%=$(SRAM_KIT)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(FLOW)/lib/%_TT_1p8V_25C.lib)

PNR_ENV = RESULTS_DIR=$(FLOW) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  CELL_LIB_SLOW=$(CELL_LIB_SLOW) RC_RULES_SLOW=$(RC_RULES_SLOW) SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)"

# SRAM timing views without the 0.04 ns pin transition limit that no cell meets
$(FLOW)/lib/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Content stamps: a stage is redone when the sum of its inputs changes,
# whatever their dates.
$(FLOW)/stamps/%.sum: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo '$(PNR_SETTINGS) $(PNR_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_common := flow/common.tcl tools/pnr.mk $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(RC_RULES_SLOW) $(SRAM_LEFS) \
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
$(eval $(call stage,3_scan,scan,$(FLOW)/2_pdn.odb))
$(eval $(call stage,4_place,place,$(FLOW)/3_scan.odb flow/scan_chains.tcl $(SDC_FUNC),$(FLOW)/reports/4_place_timing.rpt))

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

# layout picture of the placed design
picture: $(FLOW)/4_place.png
$(FLOW)/4_place.png: $(FLOW)/4_place.def flow/picture.tcl
	@$(PNR_ENV) DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
