# IR maps of the bank, the top that NUM_BANKS selects and the flat estimate, from the sign-off runs

IR_BANK_RUN ?= $(BUILD)/signoff/ctc_bank
IR_TOP_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)
IR_MAPS_DIR ?= $(BUILD)/ir_maps$(TOP_SUFFIX)
IR_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
IR_MAPS = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON) scripts/ir_maps.py --lef $(IR_MACRO_LEFS)

.PHONY: ir-maps ir-maps-bad-case

ir-maps:
	$(IR_MAPS) --bank $(IR_BANK_RUN) --top $(IR_TOP_RUN) --level $(TOP_LEVEL) --out $(IR_MAPS_DIR)

# The small case passes as it stands, then fails with a voltage file cut inside a line, cut at a
# line boundary and removed.
IR_MAPS_CASE := tests/cases/ir_maps_small
IR_MAPS_BAD := $(BUILD)/bad/ir_maps

define ir_maps_expect_fail
@rm -rf $(IR_MAPS_BAD)/$(1) && mkdir -p $(IR_MAPS_BAD) && cp -r $(IR_MAPS_CASE) $(IR_MAPS_BAD)/$(1)
@cd $(IR_MAPS_BAD)/$(1) && $(2)
@if $(IR_MAPS) --bank $(IR_MAPS_BAD)/$(1)/bank --top $(IR_MAPS_BAD)/$(1)/top --out $(IR_MAPS_BAD)/$(1)/maps \
    > $(IR_MAPS_BAD)/$(1).log 2>&1; then \
  cat $(IR_MAPS_BAD)/$(1).log; echo "The IR maps passed with $(1)."; exit 1; fi
@grep '^FAIL ir_maps' $(IR_MAPS_BAD)/$(1).log
endef

ir-maps-bad-case:
	@rm -rf $(IR_MAPS_BAD) && mkdir -p $(IR_MAPS_BAD)
	@$(IR_MAPS) --bank $(IR_MAPS_CASE)/bank --top $(IR_MAPS_CASE)/top --out $(IR_MAPS_BAD)/intact/maps \
	  > $(IR_MAPS_BAD)/intact.log 2>&1 || { cat $(IR_MAPS_BAD)/intact.log; echo "The intact case failed."; exit 1; }
	@grep '^PASS ir_maps' $(IR_MAPS_BAD)/intact.log
	$(call ir_maps_expect_fail,cut_in_line,head -c -12 bank/ir/VDD.voltage.csv > cut && mv cut bank/ir/VDD.voltage.csv)
	$(call ir_maps_expect_fail,cut_at_line,head -n -1 top/ir/VSS.voltage.csv > cut && mv cut top/ir/VSS.voltage.csv)
	$(call ir_maps_expect_fail,missing,rm top/ir/VDD.voltage.csv)
	@echo "PASS: the IR maps fail on a truncated or missing voltage file"
