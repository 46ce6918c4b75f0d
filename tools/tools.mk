# Tool commands and options, for the flow's make targets

SYNTH := gatesyn
SYNTH_THREADS ?= 8
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS ?= 8
EQUIV := eqcheck
EQUIVALENCE_INPUTS = $(wildcard $(TOOLS_DIR)/eqcheck/*)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
OPENROAD := openroad
PYTHON := python3
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
# $(call synthesize,TOP,SOURCES,SDC,LIBRARIES,DONT_USE,OUT_DIR)
# Writes OUT_DIR/TOP.v, synth.log, cells.txt, results.txt, paths.txt and the stages that guide
# the equivalence checker. Constraints may source the sign-off's helper.
define synthesize
mkdir -p $(6)
SYNTH_TOP='$(1)' SYNTH_RTL='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' SYNTH_LIBS='$(4)' \
SYNTH_DONT_USE='$(5)' SYNTH_OUT='$(abspath $(6))' SYNTH_NETLIST='$(abspath $(6))/$(1).v' SYNTH_INCLUDE='$(abspath rtl)' \
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_CLOCK_GATES='*u_icg' SYNTH_SDC_DIR=/opt/signoff \
  $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(6)/synth.log 2>&1 || { tail -n 40 $(6)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(6)/synth.log
endef

# Place and route
# The flow runs the placer through OPENROAD_EXE.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# $(call pnr_script,SCRIPT,LOG) runs one Tcl script of OpenROAD commands and stops make if it
# fails; pnr_run leaves the exit status to the recipe.
pnr_run = $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

define pnr_script
$(call pnr_run,$(1),$(2)) || { tail -n 40 $(2); exit 1; }
endef

# $(call openroad_script,SCRIPT,LOG), for pictures
define openroad_script
QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# Equivalence
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# $(call equivalence_job,TOP,SOURCES,NETLIST,LIBRARIES,STAGES,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,DIR,RESET)
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real path of DIR with its inputs one folder below. The removed outputs leave both the
# reference and a copy of the netlist, CONSTANTS is a map such as {scan_en: 0}, and RESET, a
# map such as {rst_n: 0}, is held for the first ticks.
# The job lets any value of the netlist pass where the reference holds x, so the reference's
# open values must be exactly those of eqcheck/open_values.txt.
define equivalence_job
rm -rf $(9)/in && mkdir -p $(9)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(6),--remove-port $(port)) \
  -I $(abspath rtl) --findings $(9)/in/ref.findings -o $(9)/in/ref.v $(abspath $(2)) > $(9)/ref.log 2>&1 \
  || { tail -n 40 $(9)/ref.log; exit 1; }
$(TOOLS_DIR)/eqcheck/check_open_values.sh $(9)/in/ref.findings $(TOOLS_DIR)/eqcheck/open_values.txt
$(TOOLS_DIR)/eqcheck/drop_outputs.sh '$(6)' < $(3) > $(9)/in/netlist.v
cp -r $(5) $(9)/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBRARIES@|$(call yaml_list,$(4))|' -e 's|@CONSTANTS@|$(7)|' \
  -e 's|@CLOCKS@|$(call yaml_list,$(8))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  -e 's|@RESET@|$(10)|' \
  $(TOOLS_DIR)/eqcheck/scan.yaml.in > $(9)/job.yaml
endef

# $(call equivalence_run,DIR,EXIT) runs the job in DIR and stops make unless eqcheck ends with EXIT
define equivalence_run
cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -n 5 run.log; [ $$status -eq $(2) ] || { echo "$(EQUIV) exit $$status, $(2) expected"; exit 1; }
endef

# $(call prove_equal,TOP,SOURCES,NETLIST,LIBRARIES,STAGES,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,DIR,RESET)
# Only exit 0 passes. Exit 2 is no answer and can hide a real fault.
define prove_equal
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10))
$(call equivalence_run,$(9),0)
endef

# Bad case: the bank's placed netlist with one gate changed must end as a difference (exit 1)
EQUIVALENCE_BAD_EDIT := tests/cases/equivalence_one_gate.sed
EQUIVALENCE_BAD_DIR ?= $(BUILD)/ctc_bank/equivalence_bad

.PHONY: bank-equivalence-bad-case
bank-equivalence-bad-case:
	@test -f $(BANK_PLACED_NETLIST) || { echo "no placed netlist $(BANK_PLACED_NETLIST)"; exit 1; }
	mkdir -p $(EQUIVALENCE_BAD_DIR)
	sed -f $(EQUIVALENCE_BAD_EDIT) $(BANK_PLACED_NETLIST) > $(EQUIVALENCE_BAD_DIR)/changed.v
	@changed=$$(diff $(BANK_PLACED_NETLIST) $(EQUIVALENCE_BAD_DIR)/changed.v | grep -c '^>'); \
	  [ $$changed -eq 1 ] || { echo "$(EQUIVALENCE_BAD_EDIT) changed $$changed lines, 1 expected"; exit 1; }
	$(call equivalence_job,ctc_bank,$(BANK_RTL),$(EQUIVALENCE_BAD_DIR)/changed.v,$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(EQUIVALENCE_BAD_DIR)/job,{rst_n: 0})
	$(call equivalence_run,$(EQUIVALENCE_BAD_DIR)/job,1)

# Bad case of the define proof: with the patch, the bank's BIST address takes one more register
# at eight banks. The eight-bank proof must end as a difference (exit 1) at the macros' address
# pins, and the references with and without the define must differ.
DEFINE_BAD_PATCH := tests/cases/define_bank_reads_num_banks.patch
DEFINE_BAD_DIR ?= $(BUILD)/ctc_bank/define_equivalence_bad
DEFINE_BAD_REASON := Found difference for PO: g_way\[[01]\]\.u_(key|state_a|state_b)\.u_macro\.addr_in
DEFINE_BAD_RTL = $(patsubst rtl/%,$(DEFINE_BAD_DIR)/rtl/%,$(BANK_RTL))

.PHONY: bank-define-equivalence-bad-case
bank-define-equivalence-bad-case:
	@test -f $(BANK_DEFINE_NETLIST) || { echo "FAIL: no bank netlist $(BANK_DEFINE_NETLIST)"; exit 1; }
	rm -rf $(DEFINE_BAD_DIR) && mkdir -p $(DEFINE_BAD_DIR)
	cp -r rtl $(DEFINE_BAD_DIR)/
	patch -d $(DEFINE_BAD_DIR) -p1 --no-backup-if-mismatch < $(DEFINE_BAD_PATCH)
	$(call bank_define_jobs,$(DEFINE_BAD_RTL),$(DEFINE_BAD_DIR)/jobs)
	$(call equivalence_run,$(DEFINE_BAD_DIR)/jobs/banks$(DERIVATIVE_BANKS),1)
	grep -E '$(DEFINE_BAD_REASON)' $(DEFINE_BAD_DIR)/jobs/banks$(DERIVATIVE_BANKS)/run.log \
	  || { echo "The proof did not fail at a macro's address pin."; exit 1; }
	@if cmp -s $(DEFINE_BAD_DIR)/jobs/banks6/in/ref.v $(DEFINE_BAD_DIR)/jobs/banks$(DERIVATIVE_BANKS)/in/ref.v; then \
	  echo "The references with and without the define are the same."; exit 1; fi
	@echo "PASS: the define proof fails on its bad input"
