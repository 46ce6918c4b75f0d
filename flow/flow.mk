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
# Paths inside the checkout are written relative to it, so that a checkout elsewhere keeps its stamps.
define content_stamp
@mkdir -p $(dir $(1))
@{ set -o pipefail; sha256sum $(2) | sed 's| $(CURDIR)/| |' && echo '$(subst $(CURDIR)/,,$(3))'; } > $(1).new || { rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: content-stamps bank-synth bank-place bank-detail-place bank-equivalence bank-check-floorplan \
  check-floorplan-bad-case bank-image

$(BANK_STAMPS)/synth.hash: content-stamps
	$(call content_stamp,$@,$(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BANK_LIBS) $(BANK_SYNTH_DONT_USE))

# An IR trial (BANK_IR_FIX in the bank's config.mk) enters the stamps only when it is on.
BANK_IR_SETTING = $(if $(filter-out 0,$(BANK_IR_FIX)),BANK_IR_FIX=$(BANK_IR_FIX))

$(BANK_STAMPS)/place.hash: $(BANK_NETLIST) content-stamps
	$(call content_stamp,$@,$(BANK_NETLIST) $(BANK_SDC) $(wildcard flow/ctc_bank/*) $(wildcard flow/scripts/*.tcl),$(strip $(BANK_DONT_USE) $(PNR_FLOW_VARS) $(BANK_IR_SETTING)))

$(BANK_STAMPS)/detail.hash: $(BANK_PLACED_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_PLACED_DEF) $(wildcard flow/ctc_bank/*) $(wildcard flow/scripts/*.tcl),$(strip $(PNR_FLOW_VARS) $(BANK_IR_SETTING)))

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
	$(call prove_equal,ctc_bank,$(BANK_RTL),$(BANK_PLACED_NETLIST),$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(BANK_BUILD)/equivalence,{rst_n: 0})
	touch $@

# The bank under the derivative's bank count
# The eight-bank top places the signed-off bank unchanged, so the bank's RTL elaborated with
# CTC_NUM_BANKS at 8 must prove equal to that bank's netlist: the routed one once the bank has
# been built to the end, else the placed one. The six-bank job is written for its reference
# alone, which must be the same file as the eight-bank one, so that the proof stands for both
# counts. On the placed netlist, bank-equivalence is the six-bank proof itself.
DERIVATIVE_BANKS := 8
BANK_DEFINE_NETLIST ?= $(firstword $(wildcard $(BANK_FINAL)/ctc_bank.v) $(BANK_PLACED_NETLIST))
BANK_DEFINE_DIR ?= $(BANK_BUILD)/define_equivalence

# $(call bank_define_jobs,SOURCES,DIR) writes the jobs of DIR/banks6 (no define) and DIR/banks8
define bank_define_jobs
rm -rf $(2) && mkdir -p $(2)
echo '`define CTC_NUM_BANKS $(DERIVATIVE_BANKS)' > $(2)/banks.svh
$(call equivalence_job,ctc_bank,$(1),$(BANK_DEFINE_NETLIST),$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(2)/banks6,{rst_n: 0})
$(call equivalence_job,ctc_bank,$(2)/banks.svh $(1),$(BANK_DEFINE_NETLIST),$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(2)/banks$(DERIVATIVE_BANKS),{rst_n: 0})
endef

.PHONY: bank-define-equivalence
bank-define-equivalence:
	@test -f $(BANK_DEFINE_NETLIST) || { echo "FAIL: no bank netlist $(BANK_DEFINE_NETLIST)"; exit 1; }
	@echo "netlist $(BANK_DEFINE_NETLIST)"
	$(call bank_define_jobs,$(BANK_RTL),$(BANK_DEFINE_DIR))
	$(call equivalence_run,$(BANK_DEFINE_DIR)/banks$(DERIVATIVE_BANKS),0)
	cmp $(BANK_DEFINE_DIR)/banks6/in/ref.v $(BANK_DEFINE_DIR)/banks$(DERIVATIVE_BANKS)/in/ref.v \
	  || { echo "FAIL: CTC_NUM_BANKS changes the bank's elaboration"; exit 1; }
	@echo "PASS: the bank at $(DERIVATIVE_BANKS) banks is the bank of $(BANK_DEFINE_NETLIST)"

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

# Clock tree, routing, final report and hand-off views
# From the clock tree on, the flow loads SS and FF together (BANK_BOTH_CORNERS in config.mk).
BANK_ORFS_LATE = $(BANK_ORFS) BANK_BOTH_CORNERS=1
BANK_CTS_DEF := $(BANK_RESULTS)/4_cts.def
BANK_GRT_DEF := $(BANK_RESULTS)/5_1_grt.def
BANK_ROUTE_DEF := $(BANK_RESULTS)/5_3_fillcell.def
BANK_FINAL := $(BANK_BUILD)/final
BANK_FINAL_DEF := $(BANK_FINAL)/ctc_bank.def
BANK_FINAL_GDS := $(BANK_FINAL)/ctc_bank.gds
BANK_VIEWS := $(BANK_BUILD)/views
BANK_VIEW_CORNERS := slow typical fast
BANK_ROUTED_IMAGE := $(BANK_BUILD)/ctc_bank_routed.png
BANK_LATE_HOOKS = $(BANK_CONFIG) $(BANK_SDC) $(wildcard flow/ctc_bank/*_post.tcl flow/ctc_bank/*_pre.tcl) \
  $(wildcard flow/scripts/*.tcl)
BANK_LATE_SETTINGS = $(strip $(PNR_FLOW_VARS) $(BANK_IR_SETTING))

.PHONY: bank-cts bank-global-route bank-route bank-final bank-views bank-routed-image

$(BANK_STAMPS)/cts.hash: $(BANK_DETAILED_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_DETAILED_DEF) $(BANK_LATE_HOOKS),$(BANK_LATE_SETTINGS))

$(BANK_STAMPS)/grt.hash: $(BANK_CTS_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_CTS_DEF) $(BANK_LATE_HOOKS),$(BANK_LATE_SETTINGS))

$(BANK_STAMPS)/route.hash: $(BANK_GRT_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_GRT_DEF) $(BANK_LATE_HOOKS),$(BANK_LATE_SETTINGS))

$(BANK_STAMPS)/final.hash: $(BANK_ROUTE_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_ROUTE_DEF) $(BANK_LATE_HOOKS),$(BANK_LATE_SETTINGS))

$(BANK_STAMPS)/views.hash: $(BANK_FINAL_DEF) content-stamps
	$(call content_stamp,$@,$(BANK_FINAL_DEF) constraints/ctc_bank/views.sdc $(BANK_SDC) flow/scripts/block_views.tcl,$(PNR_FLOW_VARS))

# Clock tree, with SRAM clocks joined to it, and timing repair
bank-cts: $(BANK_CTS_DEF)

$(BANK_CTS_DEF): $(BANK_STAMPS)/cts.hash
	$(BANK_ORFS_LATE) do-4_1_cts do-4_cts
	grep -E '^(setup|hold|cells)' $(BANK_REPORTS)/4_cts_summary.txt

# Global route, antenna repair and timing repair on routed estimates
bank-global-route: $(BANK_GRT_DEF)

$(BANK_GRT_DEF): $(BANK_STAMPS)/grt.hash
	$(BANK_ORFS_LATE) do-5_1_grt
	grep -A 10 'Final congestion report' $(BANK_LOGS)/5_1_grt.log
	grep -E '^(setup|hold|cells)' $(BANK_REPORTS)/5_1_grt_summary.txt

# Detailed route and fill cells
bank-route: $(BANK_ROUTE_DEF)

$(BANK_ROUTE_DEF): $(BANK_STAMPS)/route.hash
	$(BANK_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo "Router violations: $$(grep -c 'violation type' $(BANK_REPORTS)/5_route_drc.rpt || true)"

# Final report on extracted wires, GDS, and the final layout under stable names
bank-final: $(BANK_FINAL_DEF) $(BANK_FINAL_GDS)

$(BANK_FINAL_DEF) $(BANK_FINAL_GDS) &: $(BANK_STAMPS)/final.hash
	$(BANK_ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/6_final.odb $(BANK_FINAL)/ctc_bank.odb
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL_DEF)
	cp $(BANK_RESULTS)/6_final.gds $(BANK_FINAL_GDS)
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/ctc_bank.v
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_FINAL)/ctc_bank.sdc
	cp $(BANK_RESULTS)/6_final.spef $(BANK_FINAL)/ctc_bank.spef
	grep -E '^(setup|hold|cells)' $(BANK_REPORTS)/6_final_summary.txt

# Hand-off views: abstract, a timing view for each corner, each in a session of its own, and
# the netlist and parasitics. The kit's extraction rules hold one model, so the parasitics
# file of every corner is the same extraction.
BANK_VIEW_LIBS_slow := $(BANK_LIBS)
BANK_VIEW_LIBS_typical := $(subst _SS_,_TT_,$(BANK_LIBS))
BANK_VIEW_LIBS_fast := $(subst _SS_,_FF_,$(BANK_LIBS))

bank-views: $(BANK_VIEWS)/ctc_bank.lef

$(BANK_VIEWS)/ctc_bank.lef: $(BANK_STAMPS)/views.hash
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	for corner in $(BANK_VIEW_CORNERS); do \
	  case $$corner in slow) libs='$(BANK_VIEW_LIBS_slow)';; typical) libs='$(BANK_VIEW_LIBS_typical)';; \
	    fast) libs='$(BANK_VIEW_LIBS_fast)';; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(abspath $(BANK_FINAL))/ctc_bank.odb \
	    VIEW_SPEF=$(abspath $(BANK_FINAL))/ctc_bank.spef VIEW_SDC=$(abspath constraints/ctc_bank/views.sdc) \
	    VIEW_DIR=$(abspath $(BANK_VIEWS)) VIEW_DESIGN=ctc_bank \
	    $(call pnr_script,$(abspath flow/scripts/block_views.tcl),$(abspath $(BANK_VIEWS))/$$corner.log) || exit 1; \
	  cp $(BANK_FINAL)/ctc_bank.spef $(BANK_VIEWS)/ctc_bank_$$corner.spef; \
	done
	cp $(BANK_FINAL)/ctc_bank.v $(BANK_FINAL_GDS) $(BANK_VIEWS)/
	ls $(BANK_VIEWS)

# Picture of the routed bank
bank-routed-image: $(BANK_ROUTED_IMAGE)

$(BANK_ROUTED_IMAGE): $(BANK_FINAL_DEF)
	LEF_FILES='$(BANK_LEFS)' DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(call openroad_script,$(abspath flow/scripts/layout_image.tcl),$(abspath $(BANK_LOGS))/6_image.log)

# Static IR estimate and maps
# The sign-off measures the drop at the power virus's activity on the final netlist. This
# estimate is for the layout work before that: every net switches at 0.2 transitions a cycle,
# and each SRAM draws the sign-off configuration's power. The maps turn red at the
# specification's limit for the bank.
BANK_IR := $(BANK_BUILD)/ir
BANK_IR_ACTIVITY := 0.2
BANK_IR_LIMIT_PCT := 0.8

.PHONY: bank-ir

bank-ir: $(BANK_IR)/VDD.png

$(BANK_IR)/VDD.png: $(BANK_FINAL_DEF) flow/scripts/ir_estimate.tcl flow/scripts/ir_map.tcl signoff/ctc_bank.toml
	mkdir -p $(BANK_IR)
	IR_LIBS='$(BANK_VIEW_LIBS_typical)' IR_DB=$(abspath $(BANK_FINAL))/ctc_bank.odb \
	  IR_SPEF=$(abspath $(BANK_FINAL))/ctc_bank.spef IR_SDC=$(abspath constraints/ctc_bank/func.sdc) \
	  IR_ACTIVITY=$(BANK_IR_ACTIVITY) IR_SUPPLY_V=0.70 IR_MACRO_POWER_FILE=$(abspath signoff/ctc_bank.toml) \
	  IR_DIR=$(abspath $(BANK_IR)) \
	  $(call pnr_script,$(abspath flow/scripts/ir_estimate.tcl),$(abspath $(BANK_IR))/ir.log)
	grep -E 'Total power|Percentage drop' $(BANK_IR)/ir.log
	tclsh flow/scripts/ir_map.tcl $(BANK_IR)/VSS.csv 0 0.70 $(BANK_IR_LIMIT_PCT) $(BANK_IR)/VSS.png
	tclsh flow/scripts/ir_map.tcl $(BANK_IR)/VDD.csv 0.70 0.70 $(BANK_IR_LIMIT_PCT) $@
