# fernbird-ctc build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8

# Tool commands and the flow's own targets
include tools/tools.mk
include tools/top.mk
include tools/sim.mk
include tools/checks.mk
include tools/hier.mk
include flow/flow.mk
include flow/top.mk
include flow/signoff.mk
include flow/ir_maps.mk
include flow/handoff.mk
include flow/spares.mk
include model/model.mk
include tests/mutants/mutants.mk

.PHONY: help ci function-top function-top8 function-bank early-top early-bank

help:
	@echo "make ci             checks run on every landing (the test command)"
	@echo "make model          protocol models (outside CI)"
	@echo "make mutant-proofs  survivor proofs on patched copies of the bank core (outside CI)"
	@echo "make sim TEST=name  one testbench run in the simulator"
	@echo "make bank-place     bank from RTL through global placement"
	@echo "make signoff        bank, top and eight-bank top rebuilt to GDS, the sign-off command and the own checks"
	@echo "make signoff-derivative  the eight-bank top's part of make signoff alone"
	@echo "make ir-maps        IR maps of the bank, the top and the flat estimate from the sign-off runs"
	@echo "make handoff        hand-off folders of both tops: GDS, LEF, Liberty, netlist, SPEF, SDC and virus activity"
	@echo "make integrator-trial  timing of each top from its hand-off folder alone"
	@echo "make virus-activity power-virus activity (SAIF) of the final netlists, NETLIST='TOP.v BANK.v'"
	@echo "NUM_BANKS=8 takes the eight-bank top in the own checks, ir-maps, virus-activity, handoff-top"
	@echo "and integrator-trial-top"

# Checks run on every landing
ci:
	scripts/ci.sh

# Testbench, design, coverage and mutants at each level
function-top:
	signoff run signoff/fernbird_ctc.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/ci/function_top

function-bank:
	signoff run signoff/ctc_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/function_bank

# The eight-bank derivative's bench, with coverage and mutants left to its sign-off run
function-top8:
	signoff run signoff/fernbird_ctc8.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/function_top8

# Constraints and taps before routing
early-bank: $(BANK_PLACED_DEF)
	signoff run signoff/ctc_bank.toml --early $(BANK_PLACED_DEF) --out $(BUILD)/ci/early_bank

# NUM_BANKS=8 checks the derivative fernbird_ctc8 on its own netlist
early-top: $(TOP_SYNTH_NETLIST)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/ci/early_$(TOP_LEVEL:fernbird_ctc%=top%)

# Picture for the README, drawn from the routed bank
.PHONY: readme-image
readme-image: build/ctc_bank/final/ctc_bank.def
	mkdir -p doc/images
	LEF_FILES='$(BANK_LEFS)' DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath doc/images/ctc_bank.png) \
	  $(call openroad_script,$(abspath flow/scripts/small_image.tcl),$(abspath $(BUILD))/readme_image.log)
