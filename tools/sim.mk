# Simulation of the top-level testbench in Poppy and in Verilator

BUILD ?= build
PDK_ROOT ?= /opt/pdk
SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_RUNS := workload packets sequencer capture lanes resets registers levels intervals saturation testmode timestamp \
  clear_torn clear_random clear_stopped lane_failures failure_latency readout_stop readout_retire
SIM_TOP := honfleur_cte_tb

CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MODELS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_COPIES := $(foreach m,$(SRAM_MODELS),$(SIM_DIR)/sram/$(m).v)

RTL_TOP := rtl/honfleur_cte.sv
RTL_UNITS := $(filter-out $(RTL_TOP),$(sort $(wildcard rtl/*.sv)))
TB_FILES := tb/cte_model.sv tb/honfleur_cte_tb.sv

CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
# The bench may reach inside the design in these builds, which run the RTL alone; sign-off's bench builds without it.
BENCH_DEFINES := -DBENCH_RTL_ONLY
CELL_LIBRARIES := -v $(CELL_DIR)/primitives.v -v $(CELL_DIR)/sky130_fd_sc_hd.v

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  $(CELL_DEFINES) $(BENCH_DEFINES) --top-module $(SIM_TOP)

.PHONY: sim sim-verilator sim-poppy sim-levels $(addprefix sim-verilator-,$(SIM_RUNS)) \
  $(addprefix sim-poppy-,$(SIM_RUNS)) sim-poppy-random sim-clear-random sim-levels-7 sim-levels-18

sim: sim-verilator sim-poppy

# run-time copies of the kit's SRAM models, quiet
$(SIM_DIR)/sram/%.v: $(SRAM_DIR)/%.v
	mkdir -p $(dir $@)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

# source lists: $(1) folder, $(2) top-level RTL file
define sim_files
$(1)/files.f: $(2) $(RTL_UNITS) $(TB_FILES) $(SRAM_COPIES)
	mkdir -p $(1)
	( echo "$(CELL_DEFINES) $(BENCH_DEFINES)"; echo "-v $(CELL_DIR)/primitives.v"; \
	  echo "-v $(CELL_DIR)/sky130_fd_sc_hd.v"; \
	  for f in $(SRAM_COPIES) $(RTL_UNITS) $(2) $(TB_FILES); do echo $$$$f; done ) > $$@
endef

# Verilator build: $(1) folder, $(2) top-level RTL file
define verilator_build
$(1)/verilator/V$(SIM_TOP): $(2) $(RTL_UNITS) $(TB_FILES) $(SRAM_COPIES)
	mkdir -p $(1)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(1)/verilator $(CELL_LIBRARIES) \
	  $(SRAM_COPIES) $(RTL_UNITS) $(2) $(TB_FILES) > $(1)/verilator/build.log 2>&1 \
	  || (tail -40 $(1)/verilator/build.log; exit 1)
endef

$(eval $(call sim_files,$(SIM_DIR),$(RTL_TOP)))
$(eval $(call verilator_build,$(SIM_DIR),$(RTL_TOP)))

# a run passes when its last line, before the simulator's own closing report, is BENCH PASS
sim_check = grep -v -e '^- ' -e '^poppy: ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
  || (grep -m 20 'BENCH FAIL' $(1); tail -3 $(1); exit 1)

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

$(addprefix sim-verilator-,$(SIM_RUNS)): sim-verilator-%: $(SIM_DIR)/verilator/V$(SIM_TOP)
	mkdir -p $(SIM_DIR)/logs
	$(SIM_DIR)/verilator/V$(SIM_TOP) +test=$* +seed=$(SIM_SEED) +period_ns=10 > $(SIM_DIR)/logs/verilator-$*.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/logs/verilator-$*.log)

sim-poppy: $(addprefix sim-poppy-,$(SIM_RUNS))

$(addprefix sim-poppy-,$(SIM_RUNS)): sim-poppy-%: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --timescale 1ns/1ps +test=$* +seed=$(SIM_SEED) +period_ns=10 > $(SIM_DIR)/logs/poppy-$*.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/logs/poppy-$*.log)

# random start state of every flop in the design
sim-poppy-random: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --two-state=random:$(SIM_SEED) --two-state-module honfleur_cte \
	  +test=resets +seed=$(SIM_SEED) +period_ns=10 > $(SIM_DIR)/logs/poppy-random-resets.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/logs/poppy-random-resets.log)

# the lane clear from a random start in every flop, fclk stopped through the core reset on odd seeds
CLEAR_RANDOM_SEEDS := 2 7 13
sim-clear-random: $(SIM_DIR)/verilator/V$(SIM_TOP)
	mkdir -p $(SIM_DIR)/logs
	for seed in $(CLEAR_RANDOM_SEEDS); do \
	  $< +test=clear_random +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=10 \
	    > $(SIM_DIR)/logs/verilator-clear_random-$$seed.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/logs/verilator-clear_random-$$seed.log) || exit 1; \
	done

# the sequencer runs unchanged against the smallest and largest accepted LEVELS
sim-levels: sim-levels-7 sim-levels-18

$(SIM_DIR)/levels-%/honfleur_cte.sv: $(RTL_TOP)
	mkdir -p $(dir $@)
	sed -e 's/parameter int LEVELS = [0-9]*/parameter int LEVELS = $*/' $< > $@
	grep -q 'parameter int LEVELS = $*' $@

$(eval $(call verilator_build,$(SIM_DIR)/levels-7,$(SIM_DIR)/levels-7/honfleur_cte.sv))
$(eval $(call verilator_build,$(SIM_DIR)/levels-18,$(SIM_DIR)/levels-18/honfleur_cte.sv))

sim-levels-7 sim-levels-18: sim-levels-%: $(SIM_DIR)/levels-%/verilator/V$(SIM_TOP)
	for run in sequencer levels; do \
	  $< +test=$$run +seed=$(SIM_SEED) +period_ns=10 > $(SIM_DIR)/levels-$*/$$run.log 2>&1; \
	  $(call sim_check,$(SIM_DIR)/levels-$*/$$run.log) || exit 1; \
	done
