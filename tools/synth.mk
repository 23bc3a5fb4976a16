# Synthesis and the equivalence check, included by the Makefile

BUILD ?= build
SYNTH_THREADS ?= 8
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/honfleur_cte.v
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc tools/synth.tcl

.PHONY: synth equiv synth-inputs
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)

# content stamp
# The stamp is rewritten only when a sum changes, so the netlist follows the content of its inputs, not their dates.
synth-inputs:

$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# equivalence of the last netlist of the flow with the RTL
# The synthesis stages guide the proof of any later netlist too.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_THREADS ?= $(SYNTH_THREADS)
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	tools/eqcheck/equiv.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv $(EQUIV_THREADS) $(EQUIV_WALL_S)
