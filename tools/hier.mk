# Checks across the hierarchy: flat timing, clock tree, flat IR and partition targets

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
HIER_DIR := $(BUILD)/hier
HIER_THREADS ?= 4
HIER_PNR = laypnr -threads $(HIER_THREADS) -exit

# Sign-off outputs of each level, the top chosen by NUM_BANKS. A derivative's results go to a
# folder of its own beside the base's.
HIER_SIGNOFF ?= $(BUILD)/signoff
HIER_TOP ?= $(HIER_SIGNOFF)/$(TOP_LEVEL)
HIER_OUT = $(HIER_DIR)$(TOP_SUFFIX)
HIER_BANK ?= $(HIER_SIGNOFF)/ctc_bank
TOP_NETLIST ?= $(HIER_TOP)/layout/final.v
HIER_BANK_NETLIST ?= $(HIER_BANK)/layout/final.v

# Kit libraries of one corner
# The 211120 releases are taken throughout, as in synthesis, although the kit also ships a
# newer SIMPLE library for RVT at FF.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HIER_LIB_FAMILIES := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
hier_libs = $(foreach family,$(HIER_LIB_FAMILIES),$(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(family)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(family))))) \
  $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib

HIER_MODES := func mbist shift
HIER_CORNERS := SS FF

.PHONY: hier-checks hier-bad-cases flat-timing hier-clock ir-flat partition-targets \
  flat-timing-bad-case hier-clock-bad-case ir-flat-bad-case partition-targets-bad-case

hier-checks: flat-timing hier-clock ir-flat partition-targets

# Each NAME-bad-case passes only when check NAME fails on its bad input
hier-bad-cases: flat-timing-bad-case hier-clock-bad-case ir-flat-bad-case partition-targets-bad-case

# $(call flat_timing,MODE,CORNER,SDC,TOP SPEF,BANK SPEF,TOP NETLIST,BANK NETLIST,REPORT DIR)
define flat_timing
MODE=$(1) CORNER=$(2) SDC_FILE=$(3) TOP_SPEF=$(4) BANK_SPEF=$(5) TOP_NETLIST=$(6) BANK_NETLIST=$(7) \
REPORT_DIR=$(8) LIB_FILES="$(call hier_libs,$(2))" \
$(HIER_PNR) scripts/flat_timing.tcl > $(8)/$(1)_$(2).log 2>&1
endef

# Flat timing
# Every mode and corner runs, and the target fails after them on any failure.
flat-timing:
	@mkdir -p $(HIER_OUT)/flat_timing
	@status=0; \
	for mode in $(HIER_MODES); do \
	  for corner in $(HIER_CORNERS); do \
	    $(call flat_timing,$${mode},$${corner},constraints/fernbird_ctc/$$mode.sdc,$(HIER_TOP)/parasitics/$$corner.spef,$(HIER_BANK)/parasitics/$$corner.spef,$(TOP_NETLIST),$(HIER_BANK_NETLIST),$(HIER_OUT)/flat_timing) \
	      || status=1; \
	    grep -E '^(flat_timing|boundary|PASS|FAIL)' $(HIER_OUT)/flat_timing/$${mode}_$$corner.log \
	      || echo "FAIL flat_timing: $$mode $$corner ended without a result"; \
	  done; \
	done; \
	exit $$status

# The bad design has a bank copy whose clock arrives late and two nets left out of the top's
# SPEF, one of them into a bank. A second run names a bank SPEF that does not exist. Each must
# fail for its own reason.
FLAT_BAD := tests/cases/hier_skewed
FLAT_BAD_DIR := $(HIER_DIR)/bad/flat_timing

flat-timing-bad-case:
	@mkdir -p $(FLAT_BAD_DIR)
	@if $(call flat_timing,skewed,SS,$(FLAT_BAD)/clock.sdc,$(FLAT_BAD)/top.spef,$(FLAT_BAD)/bank.spef,$(FLAT_BAD)/top.v,$(FLAT_BAD)/bank.v,$(FLAT_BAD_DIR)); then \
	  cat $(FLAT_BAD_DIR)/skewed_SS.log; echo "The flat timing check passed a bad design."; exit 1; fi
	@grep -E '^(flat_timing|FAIL)' $(FLAT_BAD_DIR)/skewed_SS.log
	@grep -q '^FAIL flat_timing: hold WNS -' $(FLAT_BAD_DIR)/skewed_SS.log
	@grep -q '^FAIL flat_timing: 2 loaded nets without full parasitics' $(FLAT_BAD_DIR)/skewed_SS.log
	@if $(call flat_timing,missing,SS,$(FLAT_BAD)/clock.sdc,$(FLAT_BAD)/top.spef,$(FLAT_BAD)/no_such_bank.spef,$(FLAT_BAD)/top.v,$(FLAT_BAD)/bank.v,$(FLAT_BAD_DIR)); then \
	  echo "The flat timing check passed with a missing input."; exit 1; fi
	@grep '^FAIL' $(FLAT_BAD_DIR)/missing_SS.log
	@grep -q '^FAIL flat_timing: missing input .*no_such_bank.spef' $(FLAT_BAD_DIR)/missing_SS.log
	@echo "PASS: the flat timing check fails on its bad inputs"

# $(call hier_clock,CORNER,SDC,TOP SPEF,BANK SPEF,TOP NETLIST,BANK NETLIST,REPORT DIR)
define hier_clock
CORNER=$(1) SDC_FILE=$(2) TOP_SPEF=$(3) BANK_SPEF=$(4) TOP_NETLIST=$(5) BANK_NETLIST=$(6) \
REPORT_DIR=$(7) LIB_FILES="$(call hier_libs,$(1))" \
$(HIER_PNR) scripts/hier_clock.tcl > $(7)/clock_$(1).log 2>&1
endef

# Clock tree through the hierarchy, timed in the functional mode
hier-clock:
	@mkdir -p $(HIER_OUT)/hier_clock
	@status=0; \
	for corner in $(HIER_CORNERS); do \
	  $(call hier_clock,$${corner},constraints/fernbird_ctc/func.sdc,$(HIER_TOP)/parasitics/$$corner.spef,$(HIER_BANK)/parasitics/$$corner.spef,$(TOP_NETLIST),$(HIER_BANK_NETLIST),$(HIER_OUT)/hier_clock) \
	    || status=1; \
	  sed -n '/^level/,$$p' $(HIER_OUT)/hier_clock/clock_$$corner.log; \
	  grep -q '^\(PASS\|FAIL\) hier_clock' $(HIER_OUT)/hier_clock/clock_$$corner.log \
	    || { echo "FAIL hier_clock: $$corner ended without a result"; status=1; }; \
	done; \
	exit $$status

HIER_CLOCK_BAD_DIR := $(HIER_DIR)/bad/hier_clock

hier-clock-bad-case:
	@mkdir -p $(HIER_CLOCK_BAD_DIR)
	@if $(call hier_clock,SS,$(FLAT_BAD)/clock.sdc,$(FLAT_BAD)/top.spef,$(FLAT_BAD)/bank.spef,$(FLAT_BAD)/top.v,$(FLAT_BAD)/bank.v,$(HIER_CLOCK_BAD_DIR)); then \
	  cat $(HIER_CLOCK_BAD_DIR)/clock_SS.log; echo "The clock check passed a bad design."; exit 1; fi
	@sed -n '/^level/,$$p' $(HIER_CLOCK_BAD_DIR)/clock_SS.log
	@grep -q '^FAIL hier_clock: skew' $(HIER_CLOCK_BAD_DIR)/clock_SS.log
	@grep -q '^FAIL hier_clock: insertion delay' $(HIER_CLOCK_BAD_DIR)/clock_SS.log
	@echo "PASS: the clock check fails on its bad input"

# Flat static IR estimate from both levels' sign-off results
ir-flat:
	@mkdir -p $(HIER_OUT)/ir_flat
	$(PYTHON) scripts/ir_flat.py --top $(HIER_TOP) --bank $(HIER_BANK) --report $(HIER_OUT)/ir_flat/ir_flat.rpt

IR_BAD := tests/cases/ir_hot_bank

ir-flat-bad-case:
	@mkdir -p $(HIER_DIR)/bad/ir_flat
	@if $(PYTHON) scripts/ir_flat.py --top $(IR_BAD)/top --bank $(IR_BAD)/bank \
	    --report $(HIER_DIR)/bad/ir_flat/ir_flat.rpt > $(HIER_DIR)/bad/ir_flat/hot.log 2>&1; then \
	  cat $(HIER_DIR)/bad/ir_flat/hot.log; echo "The IR check passed a bad design."; exit 1; fi
	@cat $(HIER_DIR)/bad/ir_flat/hot.log
	@grep -q '^FAIL ir_flat: VDD' $(HIER_DIR)/bad/ir_flat/hot.log
	@if $(PYTHON) scripts/ir_flat.py --top $(IR_BAD)/top --bank $(IR_BAD)/no_such_bank \
	    --report $(HIER_DIR)/bad/ir_flat/missing.rpt > $(HIER_DIR)/bad/ir_flat/missing.log 2>&1; then \
	  echo "The IR check passed with a missing input."; exit 1; fi
	@cat $(HIER_DIR)/bad/ir_flat/missing.log
	@grep -q '^FAIL ir_flat: missing' $(HIER_DIR)/bad/ir_flat/missing.log
	@echo "PASS: the IR check fails on its bad inputs"

# Partition targets on the placed or routed top and the bank
TOP_DEF ?= $(HIER_TOP)/layout/final.def
BANK_DEF ?= $(HIER_BANK)/layout/final.def
HIER_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
BANK_LEF ?= $(BUILD)/ctc_bank/views/ctc_bank.lef

# $(call partition_targets,TOP DEF,BANK DEF,BANK LEF,LOG)
define partition_targets
LEF_FILES="$(HIER_LEFS)" BANK_LEF=$(3) TOP_DEF=$(1) BANK_DEF=$(2) \
$(HIER_PNR) scripts/check_partition_targets.tcl > $(4) 2>&1
endef

partition-targets:
	@mkdir -p $(HIER_OUT)/partition
	@$(call partition_targets,$(TOP_DEF),$(BANK_DEF),$(BANK_LEF),$(HIER_OUT)/partition/targets.log); \
	status=$$?; grep -E '^(PASS|FAIL|bank|channel|vt)' $(HIER_OUT)/partition/targets.log; exit $$status

PARTITION_BAD := tests/cases/partition_wide_channel

partition-targets-bad-case:
	@mkdir -p $(HIER_DIR)/bad/partition
	@if $(call partition_targets,$(PARTITION_BAD)/top.def,$(PARTITION_BAD)/bank.def,$(PARTITION_BAD)/bank.lef,$(HIER_DIR)/bad/partition/targets.log); then \
	  cat $(HIER_DIR)/bad/partition/targets.log; echo "The partition check passed a bad layout."; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(HIER_DIR)/bad/partition/targets.log
	@grep -q '^FAIL channel' $(HIER_DIR)/bad/partition/targets.log
	@grep -q '^FAIL utilization' $(HIER_DIR)/bad/partition/targets.log
	@grep -q '^FAIL vt_share ctc_bank' $(HIER_DIR)/bad/partition/targets.log
	@grep -q '^FAIL pin_side' $(HIER_DIR)/bad/partition/targets.log
	@echo "PASS: the partition check fails on its bad input"
