# Bank partition: synthesis, floorplan and placement, equivalence and the floorplan check

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
BANK_BUILD := $(BUILD)/ctc_bank
BANK_CONFIG := $(abspath flow/ctc_bank/config.mk)
BANK_SDC ?= constraints/ctc_bank/flow.sdc
BANK_RTL := rtl/ctc_pkg.sv rtl/ctc_clock_gate.sv rtl/ctc_sync.sv rtl/ctc_tcp_track.sv \
  $(sort $(wildcard rtl/ctc_bank*.sv) $(wildcard rtl/ctc_sram_*.sv))

# Kit views
# Slow corner (SS, 0.63 V, 100 C) cells in three Vts, LVT first, and the SRAMs' typical views last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
BANK_LIBS := $(foreach vt,L R SL,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
BANK_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after the floorplan.
# The platform sets its own list, so the flow's goes on its command line. Synthesis keeps the
# RTL's clock gates and makes no others.
BANK_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
BANK_DONT_USE := $(BANK_SYNTH_DONT_USE) ICG*

# Folders and results
BANK_SYNTH_DIR := $(BANK_BUILD)/synth
BANK_NETLIST := $(BANK_SYNTH_DIR)/ctc_bank.v
BANK_RESULTS := $(BANK_BUILD)/results/asap7/ctc_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/ctc_bank/base
BANK_LOGS := $(BANK_BUILD)/logs/asap7/ctc_bank/base
BANK_PLACED_DEF := $(BANK_RESULTS)/3_3_place_gp.def
BANK_PLACED_NETLIST := $(BANK_RESULTS)/3_3_place_gp.v
BANK_DETAILED_DEF := $(BANK_RESULTS)/3_5_place_dp.def
BANK_IMAGE := $(BANK_BUILD)/ctc_bank_placed.png
BANK_STAMPS := $(BANK_BUILD)/stamps

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(abspath $(BANK_BUILD)) FLOW_HOME=$(FLOW_HOME) \
  SDC_FILE=$(abspath $(BANK_SDC)) CHECK_SDC_FILE=$(abspath $(BANK_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(BANK_NETLIST)) DONT_USE_CELLS='$(BANK_DONT_USE)' $(PNR_FLOW_VARS)

# Content stamps
# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only when
# they change, so a stage reruns on new content and not on a new date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: content-stamps bank-synth bank-place bank-detail-place bank-equivalence bank-check-floorplan \
  check-floorplan-bad-case bank-image

$(BANK_STAMPS)/synth.hash: content-stamps
	$(call content_stamp,$@,$(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BANK_LIBS) $(BANK_SYNTH_DONT_USE))

$(BANK_STAMPS)/place.hash: $(BANK_NETLIST) content-stamps
	$(call content_stamp,$@,$(BANK_NETLIST) $(BANK_SDC) $(wildcard flow/ctc_bank/*) $(wildcard flow/scripts/*.tcl),$(BANK_DONT_USE) $(PNR_FLOW_VARS))

$(BANK_STAMPS)/detail.hash: $(BANK_PLACED_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_PLACED_DEF) $(wildcard flow/ctc_bank/*) $(wildcard flow/scripts/*.tcl),$(PNR_FLOW_VARS))

$(BANK_STAMPS)/equivalence.hash: $(BANK_PLACED_NETLIST) content-stamps
	$(call content_stamp,$@,$(BANK_PLACED_NETLIST) $(BANK_RTL) $(EQUIVALENCE_INPUTS),$(BANK_LIBS))

content-stamps:

# Synthesis
bank-synth: $(BANK_NETLIST)

$(BANK_NETLIST): $(BANK_STAMPS)/synth.hash
	$(call synthesize,ctc_bank,$(BANK_RTL),$(BANK_SDC),$(BANK_LIBS),$(BANK_SYNTH_DONT_USE),$(BANK_SYNTH_DIR))

# Floorplan, power grid, scan and global placement, with the landing checks
bank-place: $(BANK_PLACED_DEF)

$(BANK_PLACED_DEF) $(BANK_PLACED_NETLIST) &: $(BANK_STAMPS)/place.hash
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	grep -h 'Elapsed time' $(BANK_LOGS)/[123]_*.log | sed 's/^/  /' || true

# Resizing and detailed placement, congestion estimate and picture
bank-detail-place: $(BANK_DETAILED_DEF) $(BANK_IMAGE)

$(BANK_DETAILED_DEF): $(BANK_STAMPS)/detail.hash
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	RESULTS_DIR=$(abspath $(BANK_RESULTS)) REPORTS_DIR=$(abspath $(BANK_REPORTS)) \
	  LIB_FILES='$(BANK_LIBS)' $(call pnr_script,$(abspath flow/scripts/congestion.tcl),$(abspath $(BANK_LOGS))/3_6_congestion.log)
	head -n 8 $(BANK_REPORTS)/3_5_place_dp_timing.txt

bank-image: $(BANK_IMAGE)

$(BANK_IMAGE): $(BANK_DETAILED_DEF)
	LEF_FILES='$(BANK_LEFS)' DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(call openroad_script,$(abspath flow/scripts/layout_image.tcl),$(abspath $(BANK_LOGS))/3_7_image.log)

# Equivalence of the stitched, placed netlist with the RTL, scan held off
bank-equivalence: $(BANK_BUILD)/equivalence/pass

$(BANK_BUILD)/equivalence/pass: $(BANK_STAMPS)/equivalence.hash
	rm -f $@
	$(call prove_equal,ctc_bank,$(BANK_RTL),$(BANK_PLACED_NETLIST),$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(BANK_BUILD)/equivalence)
	touch $@

# Floorplan and scan targets on the legalized bank, and the bad case on which that check must fail
# Global placement leaves some cells over macros and keep-outs until they are legalized, so
# the check reads the detailed placement.
BANK_CHECK = LEF_FILES='$(BANK_LEFS)' LIB_FILES='$(BANK_LIBS)'

bank-check-floorplan: $(BANK_DETAILED_DEF)
	$(BANK_CHECK) FLOW_CONFIG=$(BANK_CONFIG) DEF_FILE=$(abspath $<) SDC_FILE=$(abspath $(BANK_SDC)) \
	  $(call pnr_script,$(abspath scripts/check_floorplan.tcl),$(abspath $(BANK_BUILD))/check_floorplan.log)
	cat $(BANK_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL)'

BAD_CASE := tests/cases/floorplan_bad

check-floorplan-bad-case:
	mkdir -p $(BANK_BUILD)/floorplan_bad
	$(PYTHON) $(BAD_CASE)/make_def.py > $(BANK_BUILD)/floorplan_bad/ctc_bank.def
	if $(BANK_CHECK) FLOW_CONFIG=$(abspath $(BAD_CASE)/config.mk) \
	  DEF_FILE=$(abspath $(BANK_BUILD)/floorplan_bad/ctc_bank.def) SDC_FILE=$(abspath $(BAD_CASE)/ctc_bank.sdc) \
	  $(call pnr_run,$(abspath scripts/check_floorplan.tcl),$(abspath $(BANK_BUILD))/floorplan_bad/check.log); \
	then echo "The floorplan check passed a bad layout."; exit 1; fi
	grep -E '^(PASS|FAIL)' $(BANK_BUILD)/floorplan_bad/check.log
	for rule in $$(cat $(BAD_CASE)/expected_failures.txt); do \
	  grep -q "^FAIL $$rule:" $(BANK_BUILD)/floorplan_bad/check.log || { echo "Rule $$rule did not fail."; exit 1; }; \
	done
