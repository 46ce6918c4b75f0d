# Hand-off folders: the views of the bank and of one top with a manifest, and the integrator's
# trial on them

# Each top has a folder of its own, with the bank's views beside its own. The base's is
# build/handoff, and a derivative's is named after its level (build/handoff_fernbird_ctc8), where
# the top's files carry the level's name as well, so that the two are not mixed up.
HANDOFF_DIR ?= $(BUILD)/handoff$(TOP_SUFFIX)
HANDOFF_MODES := func mbist shift
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc$(TOP_SUFFIX)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

# Targets that add files of their own to the folder before the manifest is written, such as
# the power-virus activity. Each writes into $(HANDOFF_DIR), outside the level folders.
HANDOFF_EXTRA ?= handoff-activity handoff-summary

# Parasitics: the sign-off run's extraction of each corner, the one that its figures rest on.
# The kit's rules hold one model, so the three files hold the same extraction.
HANDOFF_SPEF_CORNERS := slow:SS typical:TT fast:FF
handoff_spef = $(1)/parasitics/$(lastword $(subst :, ,$(filter $(2):%,$(HANDOFF_SPEF_CORNERS)))).spef

# Constraints of each mode, written with their budgets resolved
# The budgets count from a register near the mean clock arrival, which the constraints find
# through the sign-off command's SDC procedures on the routed tree. The session loads all three corners, so that
# the register chosen suits each of them, and the file gets the units of its values. Drivers
# lose the library name that write_sdc gives them, which would tie them to the slow corner.
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/ctc_bank_$(mode).sdc $(HANDOFF_SDC_DIR)/fernbird_ctc_$(mode).sdc)

# $(call handoff_sdc,LEVEL,MODE,NETLIST,RUN,SLOW_LIBS,TYPICAL_LIBS,FAST_LIBS)
define handoff_sdc
mkdir -p $(HANDOFF_SDC_DIR)
SDC_CORNERS='slow typical fast' SDC_LIBS_slow='$(5)' SDC_LIBS_typical='$(6)' SDC_LIBS_fast='$(7)' \
  SDC_SPEF_slow=$(abspath $(call handoff_spef,$(4),slow)) SDC_SPEF_typical=$(abspath $(call handoff_spef,$(4),typical)) \
  SDC_SPEF_fast=$(abspath $(call handoff_spef,$(4),fast)) SDC_NETLIST=$(abspath $(3)) SDC_DESIGN=$(1) \
  SDC_MODE_FILE=$(abspath constraints/$(1)/$(2).sdc) SDC_OUT=$(abspath $(HANDOFF_SDC_DIR))/$(1)_$(2).raw.sdc \
  $(call pnr_script,$(abspath flow/handoff/mode_sdc.tcl),$(abspath $(HANDOFF_SDC_DIR))/$(1)_$(2).log)
{ echo '# $(1), $(2) mode: constraints/$(1)/$(2).sdc with its budgets resolved on the routed layout'; \
  echo 'set_units -time ps -capacitance fF'; \
  grep -v '^# libraries:' $(HANDOFF_SDC_DIR)/$(1)_$(2).raw.sdc | sed '/^set_driving_cell/s/ -library [^ ]*//'; } \
  > $(HANDOFF_SDC_DIR)/$(1)_$(2).sdc
rm $(HANDOFF_SDC_DIR)/$(1)_$(2).raw.sdc
endef

$(HANDOFF_SDCS): PNR_THREADS = 1

$(HANDOFF_SDC_DIR)/ctc_bank_%.sdc: constraints/ctc_bank/%.sdc constraints/ctc_bank/flow.sdc flow/handoff/mode_sdc.tcl \
  $(BANK_FINAL)/ctc_bank.v $(foreach corner,slow typical fast,$(call handoff_spef,$(SIGNOFF_BANK_RUN),$(corner)))
	$(call handoff_sdc,ctc_bank,$*,$(BANK_FINAL)/ctc_bank.v,$(SIGNOFF_BANK_RUN),$(BANK_VIEW_LIBS_slow),$(BANK_VIEW_LIBS_typical),$(BANK_VIEW_LIBS_fast))

$(HANDOFF_SDC_DIR)/fernbird_ctc_%.sdc: constraints/fernbird_ctc/%.sdc constraints/fernbird_ctc/flow.sdc flow/handoff/mode_sdc.tcl \
  $(TOP_FINAL)/fernbird_ctc.v $(TOP_VIEW_BANK_LIBS) $(foreach corner,slow typical fast,$(call handoff_spef,$(SIGNOFF_TOP_RUN),$(corner)))
	$(call handoff_sdc,fernbird_ctc,$*,$(TOP_FINAL)/fernbird_ctc.v,$(SIGNOFF_TOP_RUN),$(TOP_VIEW_LIBS_slow),$(TOP_VIEW_LIBS_typical),$(TOP_VIEW_LIBS_fast))

# The folder
# The top's final GDS already holds the bank's layout, which the flow merges in at its last
# step. The check confirms that before the file leaves, and that the kit's cells and the bank's
# are each defined once, with the shapes of the kit's GDS and the bank's own.
.PHONY: handoff handoff-gds-check handoff-gds-bad-case integrator-trial

HANDOFF_GDS_CHECK = $(PYTHON) scripts/check_handoff_gds.py --bank $(BANK_FINAL_GDS) --bank-cell ctc_bank \
  --banks $(NUM_BANKS) --kit $(TOP_KIT_GDS) --srams 'fakeram_.*'

handoff-gds-check: $(TOP_FINAL)/fernbird_ctc.def $(BANK_FINAL_GDS)
	$(HANDOFF_GDS_CHECK) $(TOP_FINAL)/fernbird_ctc.gds

# $(call handoff_level,MODULE,FINAL,VIEWS,RUN,NAME) copies a level's views into the folder NAME,
# each file named after NAME
define handoff_level
rm -rf $(HANDOFF_DIR)/$(5) && mkdir -p $(HANDOFF_DIR)/$(5)
cp $(2)/$(1).gds $(HANDOFF_DIR)/$(5)/$(5).gds
cp $(2)/$(1).v $(HANDOFF_DIR)/$(5)/$(5).v
cp $(3)/$(1).lef $(HANDOFF_DIR)/$(5)/$(5).lef
for corner in slow typical fast; do cp $(3)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(5)/$(5)_$$corner.lib; done
cp $(call handoff_spef,$(4),slow) $(HANDOFF_DIR)/$(5)/$(5)_slow.spef
cp $(call handoff_spef,$(4),typical) $(HANDOFF_DIR)/$(5)/$(5)_typical.spef
cp $(call handoff_spef,$(4),fast) $(HANDOFF_DIR)/$(5)/$(5)_fast.spef
for mode in $(HANDOFF_MODES); do cp $(HANDOFF_SDC_DIR)/$(1)_$$mode.sdc $(HANDOFF_DIR)/$(5)/$(5)_$$mode.sdc; done
cp $(4)/report.json $(HANDOFF_DIR)/$(5)/$(5)_signoff.json
endef

# Both tops' folders, each written and checked by a make of its own, the base's first
HANDOFF_TOPS := $(TOP_PACKAGE_BANKS) $(DERIVATIVE_BANKS)

.PHONY: handoff-top integrator-trial-top

handoff:
	@status=0; \
	for banks in $(HANDOFF_TOPS); do \
	  $(MAKE) --no-print-directory handoff-top NUM_BANKS=$$banks || status=1; \
	done; \
	exit $$status

# The folder of the top that NUM_BANKS selects
handoff-top: bank-views top-views $(HANDOFF_SDCS) $(HANDOFF_EXTRA) $(SIGNOFF_BANK_RUN)/report.json $(SIGNOFF_TOP_RUN)/report.json
	$(MAKE) --no-print-directory handoff-gds-check
	rm -f $(HANDOFF_MANIFEST)
	$(call handoff_level,ctc_bank,$(BANK_FINAL),$(BANK_VIEWS),$(SIGNOFF_BANK_RUN),ctc_bank)
	$(call handoff_level,fernbird_ctc,$(TOP_FINAL),$(TOP_VIEWS),$(SIGNOFF_TOP_RUN),$(TOP_LEVEL))
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_MANIFEST)
	cat $(HANDOFF_MANIFEST)

# Power-virus activity of the final netlists over the judged window, with its summary
.PHONY: handoff-activity

handoff-activity: virus-activity
	rm -rf $(HANDOFF_DIR)/activity && mkdir -p $(HANDOFF_DIR)/activity
	cp $(VIRUS_FILE) $(VIRUS_DIR)/$(VIRUS_NAME).txt $(HANDOFF_DIR)/activity/

# One-page summary of the sign-off runs and own checks that the views come from, with the IR maps
HANDOFF_RUN ?= handoff

.PHONY: handoff-summary

handoff-summary:
	$(MAKE) --no-print-directory ir-maps NUM_BANKS=$(NUM_BANKS) IR_MAPS_DIR=$(HANDOFF_DIR)/ir_maps
	$(SIGNOFF_SUMMARY_PY) --bank $(SIGNOFF_BANK_RUN) --top $(SIGNOFF_TOP_RUN) $(SIGNOFF_TOP_TAG) \
	  --steps $(SIGNOFF_STEPS) --summary $(SIGNOFF_SUMMARY) --run $(HANDOFF_RUN) --commit $(SUMMARY_COMMIT) --map ir_maps/flat_vdd.png \
	  --out $(HANDOFF_DIR)/signoff_summary.rst --paths $(HANDOFF_DIR)/worst_paths.rst

# The GDS check on bad copies of the top's GDS, on each of which it must fail with the failure
# named: the bank cell without its own shapes, the standard cells doubled as the merge left them
# while it read the bank's GDS whole, and an SRAM cell defined twice or not at all
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad

handoff-gds-bad-case: $(TOP_FINAL)/fernbird_ctc.def $(BANK_FINAL_GDS)
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	for case in empty-bank doubled-cells twice-defined undefined-cell; do \
	  case $$case in \
	    empty-bank) cell=ctc_bank; expected='^FAIL ctc_bank: ';; \
	    doubled-cells) cell=ctc_bank; expected='^FAIL [A-Za-z0-9]*_ASAP7_75t_[LRS]*: .* in the kit.s GDS';; \
	    twice-defined) cell=fakeram_256x64; expected='^FAIL structure fakeram_256x64 is defined 2 times';; \
	    undefined-cell) cell=fakeram_256x128; expected='^FAIL cell fakeram_256x128 is referred to but never defined';; \
	  esac; \
	  $(PYTHON) tests/cases/handoff_gds_bad.py $$case $(TOP_FINAL)/fernbird_ctc.gds $(BANK_FINAL_GDS) $$cell \
	    $(HANDOFF_BAD_DIR)/$$case.gds || exit 1; \
	  if $(HANDOFF_GDS_CHECK) $(HANDOFF_BAD_DIR)/$$case.gds > $(HANDOFF_BAD_DIR)/$$case.log; then \
	    echo "The GDS check passed the bad case $$case."; exit 1; fi; \
	  grep -q "$$expected" $(HANDOFF_BAD_DIR)/$$case.log || { echo "The bad case $$case failed otherwise:"; \
	    cat $(HANDOFF_BAD_DIR)/$$case.log; exit 1; }; \
	  echo "$$case: $$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/$$case.log) failures, the first:"; \
	  grep -m 1 "$$expected" $(HANDOFF_BAD_DIR)/$$case.log; \
	  rm $(HANDOFF_BAD_DIR)/$$case.gds; \
	done

# Timing of the top from the hand-off folder alone, as an integrator would, against the
# sign-off figures that the folder carries, for both tops or for the one that NUM_BANKS selects
TRIAL_DIR ?= $(BUILD)/integrator_trial$(TOP_SUFFIX)
TRIAL_JOBS ?= 3

integrator-trial:
	@status=0; \
	for banks in $(HANDOFF_TOPS); do \
	  $(MAKE) --no-print-directory integrator-trial-top NUM_BANKS=$$banks || status=1; \
	done; \
	exit $$status

integrator-trial-top:
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) TRIAL_LEVEL=$(TOP_LEVEL) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TRIAL_DIR=$(abspath $(TRIAL_DIR)) TRIAL_JOBS=$(TRIAL_JOBS) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/integrator_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1; status=$$?; cat $(TRIAL_DIR)/trial.log; exit $$status
