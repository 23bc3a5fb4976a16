# Gate-level simulations of the laid-out netlist in Poppy: scan shift and reset

BUILD ?= build
PDK_ROOT ?= /opt/pdk
NETSIM_DIR := $(BUILD)/netsim
NETSIM_THREADS ?= 2
NETSIM_SEED ?= 1
NETSIM_LAYOUT_TOOL := $(or $(PNR_TOOL),laypnr)

# The layout whose netlist is simulated, and the stitching report that must agree with it
NETSIM_LAYOUT ?= $(BUILD)/flow/4_place.odb
NETSIM_SCAN_REPORT ?= $(BUILD)/flow/reports/4_place_scan_chains.txt
NETSIM_FROM := $(NETSIM_DIR)/$(basename $(notdir $(NETSIM_LAYOUT)))
SCAN_NETLIST ?= $(NETSIM_FROM)/honfleur_cte.v
SCAN_CHAINS ?= $(NETSIM_FROM)/chains.txt
SCAN_ORDER ?= $(NETSIM_FROM)/chain_order.txt
RESET_NETLIST ?= $(NETSIM_FROM)/honfleur_cte.v

NETSIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETSIM_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
NETSIM_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
NETSIM_SRAM_COPIES := $(NETSIM_SRAMS:%=$(NETSIM_DIR)/sram/%.v)
NETSIM_SCAN_TB := tests/scan/scan_shift_tb.sv
NETSIM_RESET_TB := tests/reset/reset_known_tb.sv

# tester timing of the shift constraints
NETSIM_SCAN_TIMING := +period_ns=40 +input_ns=25 +strobe_ns=30

# chain and output port of the planted faults
NETSIM_FAULT_CHAIN ?= 3
NETSIM_FAULT_PORT ?= axis_tlast

.PHONY: netsim-netlist scan-sim reset-sim test-scan-sim test-reset-sim

netsim-netlist: $(NETSIM_FROM)/honfleur_cte.v

# netlist and chain table of the layout
$(NETSIM_FROM)/honfleur_cte.v $(NETSIM_FROM)/chains.txt $(NETSIM_FROM)/chain_order.txt &: $(NETSIM_LAYOUT) \
  scripts/netlist_write.tcl $(NETSIM_SCAN_REPORT)
	mkdir -p $(NETSIM_FROM)
	NETSIM_DESIGN=$(NETSIM_LAYOUT) NETSIM_NETLIST=$(NETSIM_FROM)/honfleur_cte.v NETSIM_CHAINS=$(NETSIM_FROM)/chains.txt \
	  NETSIM_ORDER=$(NETSIM_FROM)/chain_order.txt NETSIM_SCAN_REPORT=$(NETSIM_SCAN_REPORT) TECH_LEF=$(TECH_LEF) \
	  CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	  $(NETSIM_LAYOUT_TOOL) -no_splash -threads 1 -exit scripts/netlist_write.tcl > $(NETSIM_FROM)/netlist.log 2>&1 \
	  || { tail -20 $(NETSIM_FROM)/netlist.log; exit 1; }
	grep -E '^chain|agree' $(NETSIM_FROM)/netlist.log

# run-time copies of the kit's SRAM models, quiet
$(NETSIM_DIR)/sram/%.v: $(NETSIM_SRAM_SOURCE)/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

# $(call netsim_run,NETLIST,BENCH,TOP,LOG,PLUSARGS): the bench on the netlist in four states from X, exit status kept
netsim_run = test -s $(1) && test -s $(2) && mkdir -p $(dir $(4)) && \
  { echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY="; echo "-v $(NETSIM_CELLS)/primitives.v"; \
    echo "-v $(NETSIM_CELLS)/sky130_fd_sc_hd.v"; for f in $(NETSIM_SRAM_COPIES) $(1) $(2); do echo $$f; done; \
  } > $(4:.log=.f) && \
  poppy sim -f $(4:.log=.f) --top $(3) --seed $(NETSIM_SEED) --threads $(NETSIM_THREADS) --timescale 1ns/1ps \
    -nospecify $(5) > $(4) 2>&1

# +flopsN=COUNT for every chain of a chain table
netsim_flops = $$(awk 'NR > 1 { printf "+flops%d=%d ", $$1, $$2 }' $(1))

# $(call netsim_scan_verdict,LOG,CHAINS): one CHAIN line a chain, and SCAN PASS as the bench's last word
netsim_scan_verdict = grep -E '^(CHAIN |SCAN PASS)' $(1); grep 'SCAN FAIL' $(1); \
  chains=$$(awk 'NR > 1' $(2) | wc -l); lines=$$(grep -c '^CHAIN ' $(1)); \
  if [ $$chains -lt 1 ] || [ $$lines -ne $$chains ]; then echo "scan-sim: $$lines results for $$chains chains"; exit 1; fi

# $(call netsim_reset_verdict,LOG): one PHASE line for each of the four resets
netsim_reset_verdict = grep -E '^(PHASE|NOTE|RESET PASS)' $(1); grep 'RESET FAIL' $(1); \
  lines=$$(grep -c '^PHASE ' $(1)); if [ $$lines -ne 4 ]; then echo "reset-sim: $$lines results for 4 resets"; exit 1; fi

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(NETSIM_SCAN_TB) $(NETSIM_SRAM_COPIES)
	@$(call netsim_run,$(SCAN_NETLIST),$(NETSIM_SCAN_TB),scan_shift_tb,$(NETSIM_DIR)/scan/scan.log,\
	  $(NETSIM_SCAN_TIMING) +seed=$(NETSIM_SEED) $(call netsim_flops,$(SCAN_CHAINS))); status=$$?; \
	  $(call netsim_scan_verdict,$(NETSIM_DIR)/scan/scan.log,$(SCAN_CHAINS)); \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(NETSIM_DIR)/scan/scan.log; then \
	    echo "scan-sim failed (simulator status $$status), see $(NETSIM_DIR)/scan/scan.log"; exit 1; fi

reset-sim: $(RESET_NETLIST) $(NETSIM_RESET_TB) $(NETSIM_SRAM_COPIES)
	@$(call netsim_run,$(RESET_NETLIST),$(NETSIM_RESET_TB),reset_known_tb,$(NETSIM_DIR)/reset/reset.log,); \
	  status=$$?; $(call netsim_reset_verdict,$(NETSIM_DIR)/reset/reset.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $(NETSIM_DIR)/reset/reset.log; then \
	    echo "reset-sim failed (simulator status $$status), see $(NETSIM_DIR)/reset/reset.log"; exit 1; fi

# Each check must fail on a netlist copy with one planted fault: a rising-edge flop turned to the falling edge
# behind another rising-edge one, which loses a stage, and an output flop with its reset pin tied off.
$(NETSIM_DIR)/cases/falling_flop.v: $(SCAN_NETLIST) $(SCAN_ORDER) scripts/netlist_fault.py
	mkdir -p $(@D)
	python3 scripts/netlist_fault.py $(SCAN_NETLIST) $@ falling-flop $(SCAN_ORDER) $(NETSIM_FAULT_CHAIN)

$(NETSIM_DIR)/cases/untied_reset.v: $(RESET_NETLIST) scripts/netlist_fault.py
	mkdir -p $(@D)
	python3 scripts/netlist_fault.py $(RESET_NETLIST) $@ untied-reset $(NETSIM_FAULT_PORT)

test-scan-sim: $(NETSIM_DIR)/cases/falling_flop.v $(SCAN_CHAINS) $(NETSIM_SCAN_TB) $(NETSIM_SRAM_COPIES)
	@$(call netsim_run,$<,$(NETSIM_SCAN_TB),scan_shift_tb,$(NETSIM_DIR)/cases/falling_flop.log,\
	  $(NETSIM_SCAN_TIMING) +seed=$(NETSIM_SEED) $(call netsim_flops,$(SCAN_CHAINS))); status=$$?; \
	  $(call netsim_scan_verdict,$(NETSIM_DIR)/cases/falling_flop.log,$(SCAN_CHAINS)); \
	  flops=$$(awk '$$1 == "$(NETSIM_FAULT_CHAIN)" { print $$2 }' $(SCAN_CHAINS)); \
	  expected="SCAN FAIL chain $(NETSIM_FAULT_CHAIN): $$((flops - 1)) shift cycles from scan_in to scan_out"; \
	  if [ $$status -eq 0 ] || [ -z "$$flops" ] || \
	    ! grep -q "$$expected against $$flops flops" $(NETSIM_DIR)/cases/falling_flop.log; then echo "scan-sim did not find the lost stage in chain $(NETSIM_FAULT_CHAIN)"; exit 1; fi
	@echo "scan-sim finds the lost stage in chain $(NETSIM_FAULT_CHAIN) as it should"

test-reset-sim: $(NETSIM_DIR)/cases/untied_reset.v $(NETSIM_RESET_TB) $(NETSIM_SRAM_COPIES)
	@$(call netsim_run,$<,$(NETSIM_RESET_TB),reset_known_tb,$(NETSIM_DIR)/cases/untied_reset.log,); status=$$?; \
	  $(call netsim_reset_verdict,$(NETSIM_DIR)/cases/untied_reset.log); \
	  if [ $$status -eq 0 ] || ! grep -q 'RESET FAIL all_from_x: $(NETSIM_FAULT_PORT) unknown at the end of the hold' \
	  $(NETSIM_DIR)/cases/untied_reset.log; then echo "reset-sim did not find $(NETSIM_FAULT_PORT) unknown"; exit 1; fi
	@echo "reset-sim finds $(NETSIM_FAULT_PORT) unknown as it should"
