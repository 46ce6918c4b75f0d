# Whole sign-off of the bank, the base top and the eight-bank derivative, and the recorded figures

SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN = signoff run
# --record writes the run's figures to runs/signoff.csv, which a release run then compares with
SIGNOFF_FLAGS ?=

# Every stage runs in a make of its own with its thread counts pinned, so that a stage that
# fails stops only the steps that need it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1 THREADS=$(THREADS) TOP_THREADS=$(TOP_THREADS) \
  PNR_THREADS=$(THREADS) SYNTH_THREADS=$(THREADS)

# The two tops' layouts run side by side, every tool of each at TOP_THREADS
SIGNOFF_LAYOUT_MAKE = $(SIGNOFF_MAKE) PNR_THREADS=$(TOP_THREADS) SYNTH_THREADS=$(TOP_THREADS)

# The sign-off command writes each level's run to its default folder, where the top's power and
# levels checks look for the bank's run. The checks across the hierarchy read both runs. The top
# is the one that NUM_BANKS selects.
SIGNOFF_BANK_RUN ?= build/signoff/ctc_bank
SIGNOFF_TOP_RUN ?= build/signoff/$(TOP_LEVEL)

# The eight-bank derivative is the same top built at DERIVATIVE_BANKS, a level of its own. Its
# steps end in -top8 (SIGNOFF_TOP_TAG is the selected top's tag, empty for the base), and its own
# checks write beside the base's into folders that end in _fernbird_ctc8.
DERIVATIVE_BANKS := 8
DERIVATIVE_LEVEL := $(call top_level,$(DERIVATIVE_BANKS))
DERIVATIVE_FINAL := $(BUILD)/$(DERIVATIVE_LEVEL)/final
DERIVATIVE_TAG := top$(DERIVATIVE_BANKS)
SIGNOFF_DERIVATIVE_RUN := build/signoff/$(DERIVATIVE_LEVEL)
SIGNOFF_BASE_RUN := build/signoff/$(call top_level,$(TOP_PACKAGE_BANKS))
SIGNOFF_TOP_TAG = $(if $(TOP_SUFFIX),top$(NUM_BANKS))

.PHONY: signoff signoff-build signoff-checks signoff-derivative signoff-derivative-checks signoff-record signoff-release

# Steps
# $(call signoff_step,NAME,NEEDS,KIND,COMMAND,PENDING_KEY) runs COMMAND into the step's log and
# adds one line to the summary. A step is not run, and fails, when a step that it needs has
# failed. A sign-off run (KIND verdict) takes the verdict of its last line, and any other step
# (KIND exit) passes on exit 0 alone. An own check that ran and failed stays a failure, and its
# line names the row when signoff/pending lists that key. signoff_step_line is the same step
# with its line printed and not yet added to the summary.
define signoff_step
@$(call signoff_step_line,$(1),$(2),$(3),$(4),$(5)) | tee -a $(SIGNOFF_SUMMARY)
endef

define signoff_step_line
log=$(SIGNOFF_STEPS)/$(1).log; start=$$(date +%s); \
blocked=$$(for need in $(2); do grep -q "^FAIL  $$need " $(SIGNOFF_SUMMARY) && echo $$need; done); \
note=; \
if [ -n "$$blocked" ]; then \
  echo "not run, because $$blocked failed" > $$log; status=FAIL; \
else \
  ( $(4) ) > $$log 2>&1; code=$$?; status=FAIL; \
  if [ $(3) = verdict ]; then \
    verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $$log | tail -n 1); \
    case $$verdict in PASS|OPEN) status=$$verdict;; esac; \
  elif [ $$code -eq 0 ]; then \
    status=PASS; \
  fi; \
  if [ $$status = FAIL ] && [ -n "$(5)" ] && grep -q "^$(5)[[:space:]]" signoff/pending; then note="  (pending: $(5))"; fi; \
fi; \
printf '%-4s  %-24s %6d s  %s%s\n' $$status $(1) $$(( $$(date +%s) - start )) $$log "$$note"
endef

# $(call signoff_step_pair,NAME,NEEDS,KIND,COMMAND,PENDING_KEY,NAME,NEEDS,KIND,COMMAND,PENDING_KEY)
# runs two steps side by side. Their lines are added once both have ended, in the order given.
define signoff_step_pair
@( $(call signoff_step_line,$(1),$(2),$(3),$(4),$(5)) ) > $(SIGNOFF_STEPS)/$(1).line & \
( $(call signoff_step_line,$(6),$(7),$(8),$(9),$(10)) ) > $(SIGNOFF_STEPS)/$(6).line; \
wait; cat $(SIGNOFF_STEPS)/$(1).line $(SIGNOFF_STEPS)/$(6).line | tee -a $(SIGNOFF_SUMMARY)
endef

define signoff_start
@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS) && : > $(SIGNOFF_SUMMARY)
endef

# The derivative's own targets replace its steps' lines and logs and keep every other step's, so
# that the summary of a whole run stays whole
define signoff_start_derivative
@mkdir -p $(SIGNOFF_STEPS) && touch $(SIGNOFF_SUMMARY)
@sed -i -E '/^[A-Z]+ +(signoff-$(DERIVATIVE_LEVEL)|[a-z-]+-$(DERIVATIVE_TAG)|$(DERIVATIVE_TAG)-[a-z]+) /d' $(SIGNOFF_SUMMARY)
@rm -f $(SIGNOFF_STEPS)/*-$(DERIVATIVE_TAG).* $(SIGNOFF_STEPS)/$(DERIVATIVE_TAG)-* $(SIGNOFF_STEPS)/signoff-$(DERIVATIVE_LEVEL).*
endef

# Each step's line is printed as it ends, and the whole summary again at the end under a
# heading of its own: without the heading, the last steps' lines read as printed twice.
define signoff_end
@echo
@echo "Summary of all steps ($(SIGNOFF_SUMMARY)):"
@cat $(SIGNOFF_SUMMARY)
@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "$$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi
endef

# Own checks
# Each check on a final netlist or layout writes into a folder of its own.
SIGNOFF_HIER = HIER_DIR=$(SIGNOFF_DIR)/hier HIER_TOP=$(SIGNOFF_TOP_RUN) HIER_BANK=$(SIGNOFF_BANK_RUN)
SIGNOFF_CHECKS_DIR = $(SIGNOFF_DIR)/checks
SIGNOFF_BANK_FINAL_NETLIST := $(BANK_FINAL)/ctc_bank.v
SIGNOFF_TOP_FINAL_NETLISTS := $(TOP_FINAL)/fernbird_ctc.v $(BANK_FINAL)/ctc_bank.v

define signoff_own_checks
$(call signoff_step,flat-timing,top-final bank-final,exit,$(SIGNOFF_MAKE) flat-timing $(SIGNOFF_HIER),flat_timing)
$(call signoff_step,hier-clock,top-final bank-final,exit,$(SIGNOFF_MAKE) hier-clock $(SIGNOFF_HIER),hier_clock)
$(call signoff_step,ir-flat,top-final bank-final,exit,$(SIGNOFF_MAKE) ir-flat $(SIGNOFF_HIER),ir_flat)
$(call signoff_step,partition-targets,top-final bank-final,exit,$(SIGNOFF_MAKE) partition-targets $(SIGNOFF_HIER),partition_targets)
$(call signoff_step,xcheck-netlist-bank,bank-final,exit,$(SIGNOFF_MAKE) xcheck-netlist NETLIST=$(SIGNOFF_BANK_FINAL_NETLIST) CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/xcheck_bank,xcheck)
$(call signoff_step,xcheck-netlist-top,top-final,exit,$(SIGNOFF_MAKE) xcheck-netlist NETLIST='$(SIGNOFF_TOP_FINAL_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/xcheck_top,xcheck)
$(call signoff_step,scan-shift-bank,bank-final,exit,$(SIGNOFF_MAKE) scan-shift NETLIST=$(SIGNOFF_BANK_FINAL_NETLIST) CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/scan_bank,scan_shift)
$(call signoff_step,scan-shift-top,top-final,exit,$(SIGNOFF_MAKE) scan-shift NETLIST='$(SIGNOFF_TOP_FINAL_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/scan_top,scan_shift)
$(call signoff_step,march-netlist,top-final bank-final,exit,$(SIGNOFF_MAKE) march-netlist NETLIST='$(SIGNOFF_TOP_FINAL_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/march,march_netlist)
$(call signoff_step,vt-share-bank,bank-final,exit,$(SIGNOFF_MAKE) vt-share DEF=$(BANK_FINAL_DEF),vt_share)
$(call signoff_step,vt-share-top,top-final,exit,$(SIGNOFF_MAKE) vt-share DEF=$(TOP_FINAL)/fernbird_ctc.def,vt_share)
$(call signoff_step,bank-define-equivalence,bank-final,exit,$(SIGNOFF_MAKE) bank-define-equivalence BANK_DEFINE_NETLIST=$(SIGNOFF_BANK_FINAL_NETLIST) BANK_DEFINE_DIR=$(SIGNOFF_CHECKS_DIR)/bank_define,bank_define_equivalence)
$(call signoff_step,spare-census-bank,bank-final,exit,$(SIGNOFF_MAKE) spare-census-bank SPARE_DIR=$(SIGNOFF_CHECKS_DIR)/spares,spare_census)
$(call signoff_step,spare-census-top,top-final,exit,$(SIGNOFF_MAKE) spare-census-top SPARE_DIR=$(SIGNOFF_CHECKS_DIR)/spares,spare_census)
$(call signoff_step,bump-sources-top,top-final,exit,$(SIGNOFF_MAKE) bump-sources,bump_sources)
endef

# Own checks of the derivative
# Each runs in a make at the derivative's bank count, on its final netlist and layout and its
# sign-off run. The bank's own checks are not repeated, because the bank is the same.
SIGNOFF_DERIVATIVE_MAKE = $(SIGNOFF_MAKE) NUM_BANKS=$(DERIVATIVE_BANKS)
SIGNOFF_DERIVATIVE_HIER = HIER_DIR=$(SIGNOFF_DIR)/hier HIER_TOP=$(SIGNOFF_DERIVATIVE_RUN) HIER_BANK=$(SIGNOFF_BANK_RUN)
SIGNOFF_DERIVATIVE_NETLISTS := $(DERIVATIVE_FINAL)/fernbird_ctc.v $(BANK_FINAL)/ctc_bank.v
derivative_step = $(call signoff_step,$(1)-$(DERIVATIVE_TAG),$(2),exit,$(SIGNOFF_DERIVATIVE_MAKE) $(3),$(4)_$(DERIVATIVE_TAG))

define signoff_derivative_checks
$(call derivative_step,flat-timing,$(DERIVATIVE_TAG)-final bank-final,flat-timing $(SIGNOFF_DERIVATIVE_HIER),flat_timing)
$(call derivative_step,hier-clock,$(DERIVATIVE_TAG)-final bank-final,hier-clock $(SIGNOFF_DERIVATIVE_HIER),hier_clock)
$(call derivative_step,ir-flat,$(DERIVATIVE_TAG)-final bank-final,ir-flat $(SIGNOFF_DERIVATIVE_HIER),ir_flat)
$(call derivative_step,partition-targets,$(DERIVATIVE_TAG)-final bank-final,partition-targets $(SIGNOFF_DERIVATIVE_HIER),partition_targets)
$(call derivative_step,xcheck-netlist,$(DERIVATIVE_TAG)-final,xcheck-netlist NETLIST='$(SIGNOFF_DERIVATIVE_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/xcheck_$(DERIVATIVE_TAG),xcheck)
$(call derivative_step,scan-shift,$(DERIVATIVE_TAG)-final,scan-shift NETLIST='$(SIGNOFF_DERIVATIVE_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/scan_$(DERIVATIVE_TAG),scan_shift)
$(call derivative_step,march-netlist,$(DERIVATIVE_TAG)-final bank-final,march-netlist NETLIST='$(SIGNOFF_DERIVATIVE_NETLISTS)' CHECKS_DIR=$(SIGNOFF_CHECKS_DIR)/march_$(DERIVATIVE_TAG),march_netlist)
$(call derivative_step,vt-share,$(DERIVATIVE_TAG)-final,vt-share DEF=$(DERIVATIVE_FINAL)/fernbird_ctc.def,vt_share)
$(call derivative_step,spare-census,$(DERIVATIVE_TAG)-final,spare-census-top SPARE_DIR=$(SIGNOFF_CHECKS_DIR)/spares,spare_census)
$(call derivative_step,bump-sources,$(DERIVATIVE_TAG)-final,bump-sources,bump_sources)
endef

# The derivative's layout, views and sign-off run
# Its layout runs beside the base's in make signoff, and alone in signoff-derivative.
define signoff_derivative_layout
$(call signoff_step,$(DERIVATIVE_TAG)-final,bank-views,exit,$(SIGNOFF_DERIVATIVE_MAKE) top-final)
endef

define signoff_derivative_views
$(call signoff_step,$(DERIVATIVE_TAG)-views,$(DERIVATIVE_TAG)-final,exit,$(SIGNOFF_DERIVATIVE_MAKE) top-views)
endef

define signoff_derivative_run
$(call signoff_step,signoff-$(DERIVATIVE_LEVEL),$(DERIVATIVE_TAG)-final,verdict,$(SIGNOFF_RUN) signoff/$(DERIVATIVE_LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
endef

# From the sources to GDS at every level, the two tops side by side at TOP_THREADS each, then the
# sign-off command at each level in turn and the own checks of both tops. Every step runs whatever
# verdict an earlier one gave, and the summary lists them in order.
signoff:
	$(signoff_start)
	$(call signoff_step,bank-final,,exit,$(SIGNOFF_MAKE) bank-final)
	$(call signoff_step,bank-views,bank-final,exit,$(SIGNOFF_MAKE) bank-views)
	$(call signoff_step,bank-routed-image,bank-final,exit,$(SIGNOFF_MAKE) bank-routed-image)
	$(call signoff_step_pair,top-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) top-final,,$(DERIVATIVE_TAG)-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) NUM_BANKS=$(DERIVATIVE_BANKS) top-final,)
	$(call signoff_step,top-views,top-final,exit,$(SIGNOFF_MAKE) top-views)
	$(signoff_derivative_views)
	$(call signoff_step,signoff-ctc_bank,bank-final,verdict,$(SIGNOFF_RUN) signoff/ctc_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(call signoff_step,signoff-fernbird_ctc,top-final,verdict,$(SIGNOFF_RUN) signoff/fernbird_ctc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(signoff_derivative_run)
	$(signoff_own_checks)
	$(signoff_derivative_checks)
	$(signoff_end)

# The layouts and views of make signoff alone, for a release run on a build that a record run
# left on another machine: the layouts repeat byte for byte from the same commit
signoff-build:
	$(signoff_start)
	$(call signoff_step,bank-final,,exit,$(SIGNOFF_MAKE) bank-final)
	$(call signoff_step,bank-views,bank-final,exit,$(SIGNOFF_MAKE) bank-views)
	$(call signoff_step_pair,top-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) top-final,,$(DERIVATIVE_TAG)-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) NUM_BANKS=$(DERIVATIVE_BANKS) top-final,)
	$(call signoff_step,top-views,top-final,exit,$(SIGNOFF_MAKE) top-views)
	$(signoff_derivative_views)
	$(signoff_end)

# The derivative alone, on the bank's final layout and sign-off run as they stand
signoff-derivative:
	$(signoff_start_derivative)
	$(signoff_derivative_layout)
	$(signoff_derivative_views)
	$(signoff_derivative_run)
	$(signoff_derivative_checks)
	$(signoff_end)

# The own checks alone, on the final layouts and sign-off runs as they stand, of both tops or
# of the derivative
signoff-checks:
	$(signoff_start)
	$(signoff_own_checks)
	$(signoff_derivative_checks)
	$(signoff_end)

signoff-derivative-checks:
	$(signoff_start_derivative)
	$(signoff_derivative_checks)
	$(signoff_end)

# Every level's sign-off run with its figures written to runs/signoff.csv
SIGNOFF_LEVELS := ctc_bank fernbird_ctc $(DERIVATIVE_LEVEL)

signoff-record:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status

# Release runs of every level on the layouts that make signoff built, after its figures have
# been recorded and committed. Each level runs to its default folder, bank first, so the record
# run's reports are kept beside them where the build holds them (a build that make signoff-build
# laid out again from the record's commit holds none).
SIGNOFF_RECORD_KEPT := $(SIGNOFF_DIR)/record_run

signoff-release:
	rm -rf $(SIGNOFF_RECORD_KEPT) && mkdir -p $(SIGNOFF_RECORD_KEPT)
	for level in $(SIGNOFF_LEVELS); do \
	  if [ -f build/signoff/$$level/report.json ]; then \
	    mkdir -p $(SIGNOFF_RECORD_KEPT)/$$level && cp build/signoff/$$level/report.json $(SIGNOFF_RECORD_KEPT)/$$level/; \
	  else echo "no record run of $$level in this build: its release run stands alone"; fi; \
	done
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_RUN) signoff/$$level.toml --release -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_DIR)/release_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/release_$$level.log || exit 1; \
	done

# One-page summary and worst-path table from a make signoff run, of both tops
SUMMARY_RUN ?= $(error give SUMMARY_RUN, the run's name in runs/)
SUMMARY_COMMIT ?= $(shell git rev-parse --short HEAD)
SUMMARY_MAP ?= ../runs/images/$(SUMMARY_RUN)_flat_ir_vdd.png
SIGNOFF_SUMMARY_PY = python3 scripts/signoff_summary.py

.PHONY: signoff-summary signoff-summary-bad-case

signoff-summary:
	$(SIGNOFF_SUMMARY_PY) --bank $(SIGNOFF_BANK_RUN) --top $(SIGNOFF_BASE_RUN) \
	  --top $(SIGNOFF_DERIVATIVE_RUN) $(DERIVATIVE_TAG) --steps $(SIGNOFF_STEPS) \
	  --summary $(SIGNOFF_SUMMARY) --run $(SUMMARY_RUN) --commit $(SUMMARY_COMMIT) --map $(SUMMARY_MAP) \
	  --out doc/signoff_summary.rst --paths runs/$(SUMMARY_RUN)_paths.rst

# The trimmed case from run r13 passes, then fails with a flat-timing line lost and a report
# removed. A copy of its top stands in for a derivative, and a line lost from the copy's step log
# must fail as well.
SUMMARY_CASE := tests/cases/signoff_summary
SUMMARY_BAD := $(BUILD)/bad/signoff_summary
SUMMARY_CASE_RUN = $(SIGNOFF_SUMMARY_PY) --bank $(1)/ctc_bank --top $(1)/fernbird_ctc --steps $(1)/steps \
  --summary $(1)/summary.txt --run case --commit case --out $(1)/summary.rst --paths $(1)/paths.rst

signoff-summary-bad-case:
	rm -rf $(SUMMARY_BAD) && mkdir -p $(SUMMARY_BAD)
	cp -r $(SUMMARY_CASE) $(SUMMARY_BAD)/intact
	$(call SUMMARY_CASE_RUN,$(SUMMARY_BAD)/intact) | grep '^PASS signoff_summary'
	cp -r $(SUMMARY_CASE) $(SUMMARY_BAD)/line_lost
	sed -i '/^flat_timing shift FF/d' $(SUMMARY_BAD)/line_lost/steps/flat-timing.log
	! $(call SUMMARY_CASE_RUN,$(SUMMARY_BAD)/line_lost) > $(SUMMARY_BAD)/line_lost.log
	grep '^FAIL signoff_summary: flat-timing' $(SUMMARY_BAD)/line_lost.log
	cp -r $(SUMMARY_CASE) $(SUMMARY_BAD)/no_report
	rm $(SUMMARY_BAD)/no_report/fernbird_ctc/report.json
	! $(call SUMMARY_CASE_RUN,$(SUMMARY_BAD)/no_report) > $(SUMMARY_BAD)/no_report.log
	grep '^FAIL signoff_summary: .*report.json is missing' $(SUMMARY_BAD)/no_report.log
	cp -r $(SUMMARY_CASE) $(SUMMARY_BAD)/derivative
	cp -r $(SUMMARY_BAD)/derivative/fernbird_ctc $(SUMMARY_BAD)/derivative/fernbird_ctc8
	for step in flat-timing hier-clock ir-flat partition-targets march-netlist; do \
	  cp $(SUMMARY_BAD)/derivative/steps/$$step.log $(SUMMARY_BAD)/derivative/steps/$$step-top8.log; \
	done
	$(call SUMMARY_CASE_RUN,$(SUMMARY_BAD)/derivative) --top $(SUMMARY_BAD)/derivative/fernbird_ctc8 top8 \
	  | grep '^PASS signoff_summary'
	sed -i '/^flat_timing shift FF/d' $(SUMMARY_BAD)/derivative/steps/flat-timing-top8.log
	! $(call SUMMARY_CASE_RUN,$(SUMMARY_BAD)/derivative) --top $(SUMMARY_BAD)/derivative/fernbird_ctc8 top8 \
	  > $(SUMMARY_BAD)/derivative.log
	grep '^FAIL signoff_summary: flat-timing-top8' $(SUMMARY_BAD)/derivative.log
	@echo "PASS: the summary fails on a lost line, a missing report and a line lost at the derivative"

# Power-virus activity of the final netlists
# The workload runs on the RTL and on the top's and the bank's final netlists together, each with
# the bench's own checks, and then once more on the netlists up to the end of the judged window,
# writing the activity from its start. The simulator folds the kit's cells into the nets they
# drive, so each cell's pins are added from the netlists before the file is checked and read onto
# the top's netlist. The top is the one that NUM_BANKS selects, and the RTL and bench are built
# for its bank count.
VIRUS_DIR ?= $(BUILD)/virus_activity$(TOP_SUFFIX)
VIRUS_NETLISTS = $(or $(NETLIST),$(TOP_FINAL)/fernbird_ctc.v $(BANK_FINAL)/ctc_bank.v)
VIRUS_COPIES = $(abspath $(addprefix $(VIRUS_DIR)/netlist/,$(notdir $(VIRUS_NETLISTS))))
VIRUS_BANK_LIB ?= $(TOP_BANK_LIB)
VIRUS_SCOPE := fernbird_ctc_tb/dut
# The SRAM watchers of make bench would put instances into the file that the netlist lacks
VIRUS_BENCH = $(filter-out tb/ctc_tb_macro_watch.sv,$(SIM_BENCH))
VIRUS_NAME := $(TOP_LEVEL)_virus
VIRUS_FILE := $(VIRUS_DIR)/$(VIRUS_NAME).saif
VIRUS_DEFINE := +define+CTC_NUM_BANKS=$(NUM_BANKS)
VIRUS_TIME := /usr/bin/time -f '%e s, %M kB'

.PHONY: virus-activity virus-activity-bad-case

# $(call virus_read,LIBERTY,NETLISTS,FILE,OUT) reads FILE onto the netlists in the timing tool
# and fails unless every pin of them is annotated
define virus_read
ACTIVITY_LIBERTY='$(1)' ACTIVITY_NETLISTS='$(abspath $(2))' ACTIVITY_TOP=fernbird_ctc ACTIVITY_SCOPE=$(VIRUS_SCOPE) \
  ACTIVITY_FILE=$(abspath $(3)) $(VIRUS_TIME) -o $(4).time sta -no_splash -exit scripts/read_activity.tcl > $(4).log 2>&1; \
grep -E '^(Annotated|saif|unannotated) ' $(4).log; \
grep -qE '^unannotated +0$$' $(4).log || { echo "FAIL: pins of the netlist left unannotated, see $(4).log"; exit 1; }
endef

virus-activity: cell-models
	@test -f $(VIRUS_BANK_LIB) || { echo "FAIL: no bank timing view $(VIRUS_BANK_LIB)"; exit 1; }
	rm -rf $(VIRUS_DIR) && mkdir -p $(VIRUS_DIR)/netlist
	cp $(VIRUS_NETLISTS) $(VIRUS_DIR)/netlist/
	printf '%s\n' $(VIRUS_DEFINE) $(abspath $(SIM_SOURCES)) $(addprefix '-v ',$(SIM_CELLS)) > $(VIRUS_DIR)/rtl.f
	printf '%s\n' $(VIRUS_DEFINE) $(abspath rtl/ctc_pkg.sv) $(VIRUS_COPIES) $(abspath $(SIM_MODELS) $(VIRUS_BENCH)) \
	  > $(VIRUS_DIR)/netlist.f
	printf -- '-v %s\n' $(abspath $(CELL_MODELS)) >> $(VIRUS_DIR)/netlist.f
	echo 'make virus-activity NUM_BANKS=$(NUM_BANKS) NETLIST="$(VIRUS_NETLISTS)" VIRUS_BANK_LIB=$(VIRUS_BANK_LIB)' \
	  > $(VIRUS_DIR)/commands.txt

	@# RTL and netlists side by side, both to the bench's verdict
	echo '$(call virus_sim,$(VIRUS_DIR)/rtl.f,$(VIRUS_DIR)/cache_rtl,)' >> $(VIRUS_DIR)/commands.txt
	echo '$(call virus_sim,$(VIRUS_DIR)/netlist.f,$(VIRUS_DIR)/cache_netlist,$(VIRUS_NETLIST_OPTIONS))' >> $(VIRUS_DIR)/commands.txt
	$(VIRUS_TIME) -o $(VIRUS_DIR)/rtl.time $(call virus_sim,$(VIRUS_DIR)/rtl.f,$(VIRUS_DIR)/cache_rtl,) \
	  > $(VIRUS_DIR)/rtl.log 2>&1 & \
	$(VIRUS_TIME) -o $(VIRUS_DIR)/netlist.time \
	  $(call virus_sim,$(VIRUS_DIR)/netlist.f,$(VIRUS_DIR)/cache_netlist,$(VIRUS_NETLIST_OPTIONS)) > $(VIRUS_DIR)/netlist.log 2>&1; \
	netlist=$$?; wait $$!; rtl=$$?; \
	grep -E '^BENCH (PASS|FAIL)$$' $(VIRUS_DIR)/rtl.log | tail -n 1 | sed 's/^/RTL: /'; \
	grep -E '^BENCH (PASS|FAIL)$$' $(VIRUS_DIR)/netlist.log | tail -n 1 | sed 's/^/netlists: /'; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ] || { echo "FAIL: RTL run exit $$rtl, netlist run exit $$netlist"; exit 1; }

	@# The judged window again, with its activity
	@start=$$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)$$/\1/p' $(VIRUS_DIR)/netlist.log); \
	end=$$(sed -n 's/^FIGURE window_end_ns \([0-9]*\)$$/\1/p' $(VIRUS_DIR)/netlist.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "FAIL: the netlist run gave no window in whole ns"; exit 1; }; \
	command='$(call virus_sim,$(VIRUS_DIR)/netlist.f,$(VIRUS_DIR)/cache_netlist,$(VIRUS_NETLIST_OPTIONS) $(call virus_activity_options,$(VIRUS_DIR)/simulator.saif,@FROM@,@TO@,$(VIRUS_DIR)/activity.status))'; \
	command=$$(echo "$$command" | sed "s/@FROM@/$${start}000/; s/@TO@/$${end}000/"); \
	echo "$$command" | tee -a $(VIRUS_DIR)/commands.txt; \
	$(VIRUS_TIME) -o $(VIRUS_DIR)/activity.time $$command > $(VIRUS_DIR)/activity.log 2>&1; \
	code=$$?; [ $$code -eq $(VIRUS_STOP_EXIT) ] || { echo "FAIL: activity run exit $$code"; tail -n 20 $(VIRUS_DIR)/activity.log; exit 1; }

	@# Cell pins, checks and the summary beside the file
	echo '$(PYTHON) scripts/virus_activity.py pins ...' >> $(VIRUS_DIR)/commands.txt
	$(PYTHON) scripts/virus_activity.py pins --saif $(VIRUS_DIR)/simulator.saif --scope $(VIRUS_SCOPE) \
	  --netlist $(VIRUS_COPIES) --out $(VIRUS_FILE)
	$(PYTHON) scripts/virus_activity.py check --saif $(VIRUS_FILE) --scope $(VIRUS_SCOPE) --netlist $(VIRUS_COPIES) \
	  --log $(VIRUS_DIR)/netlist.log --reference $(VIRUS_DIR)/rtl.log --activity-log $(VIRUS_DIR)/activity.log \
	  --status $(VIRUS_DIR)/activity.status --summary $(VIRUS_DIR)/$(VIRUS_NAME).txt \
	  --commands $(VIRUS_DIR)/commands.txt

	@# Read onto the top's netlist, with the bank as its timing view
	@$(call virus_read,$(TOP_LIBS) $(abspath $(VIRUS_BANK_LIB)),$(firstword $(VIRUS_COPIES)),$(VIRUS_FILE),$(VIRUS_DIR)/read)

	@# Run times, memory and sizes
	@{ echo; for run in rtl netlist activity read; do printf '%-9s %s\n' $$run "$$(tail -n 1 $(VIRUS_DIR)/$$run.time)"; done; \
	  grep -E '^Annotated' $(VIRUS_DIR)/read.log; \
	  ls -l $(VIRUS_DIR)/simulator.saif $(VIRUS_FILE) | awk '{ print $$5, $$NF }'; } >> $(VIRUS_DIR)/$(VIRUS_NAME).txt
	cat $(VIRUS_DIR)/$(VIRUS_NAME).txt

# The check must pass the small case's file and fail each bad one for its own reason
VIRUS_CASES := tests/cases/virus_activity
VIRUS_BAD_DIR := $(BUILD)/checks/virus_bad
VIRUS_BAD_CASES := simulator:'u_bank is escaped where OpenSTA looks it up as written' \
                   renamed:'SAIF instance fernbird_ctc_tb/dut/g_bank_1_u_bank is not in the netlist' \
                   short:'the file covers 7 ns, the window 8 ns' \
                   figures:'figure slots_busy_bank1: RTL 3, netlist 2'
virus_check = $(PYTHON) scripts/virus_activity.py check --saif $(VIRUS_BAD_DIR)/$(1).saif --scope $(VIRUS_SCOPE) \
  --netlist $(VIRUS_CASES)/top.v $(VIRUS_CASES)/bank.v --log $(VIRUS_BAD_DIR)/$(1).log \
  --reference $(VIRUS_CASES)/rtl.log --activity-log $(VIRUS_CASES)/activity.log --status $(VIRUS_CASES)/status.txt

virus-activity-bad-case:
	rm -rf $(VIRUS_BAD_DIR) && mkdir -p $(VIRUS_BAD_DIR)
	$(PYTHON) scripts/virus_activity.py pins --saif $(VIRUS_CASES)/simulator.saif --scope $(VIRUS_SCOPE) \
	  --netlist $(VIRUS_CASES)/top.v $(VIRUS_CASES)/bank.v --out $(VIRUS_BAD_DIR)/good.saif
	cp $(VIRUS_CASES)/simulator.saif $(VIRUS_BAD_DIR)/simulator.saif
	sed 's/^(INSTANCE g_bank\[1\]\.u_bank$$/(INSTANCE g_bank_1_u_bank/' $(VIRUS_BAD_DIR)/good.saif > $(VIRUS_BAD_DIR)/renamed.saif
	sed 's/^(DURATION 8000)$$/(DURATION 7000)/' $(VIRUS_BAD_DIR)/good.saif > $(VIRUS_BAD_DIR)/short.saif
	cp $(VIRUS_BAD_DIR)/good.saif $(VIRUS_BAD_DIR)/figures.saif
	for name in good simulator renamed short; do cp $(VIRUS_CASES)/netlist.log $(VIRUS_BAD_DIR)/$$name.log; done
	sed 's/^FIGURE slots_busy_bank1 3$$/FIGURE slots_busy_bank1 2/' $(VIRUS_CASES)/netlist.log > $(VIRUS_BAD_DIR)/figures.log
	@$(call virus_check,good) > $(VIRUS_BAD_DIR)/good.out || { cat $(VIRUS_BAD_DIR)/good.out; echo "The activity check failed its good input."; exit 1; }
	@cat $(VIRUS_BAD_DIR)/good.out
	@for entry in $(VIRUS_BAD_CASES); do \
	  name=$${entry%%:*}; \
	  reason=$${entry#*:}; \
	  if $(call virus_check,$$name) > $(VIRUS_BAD_DIR)/$$name.out; then \
	    cat $(VIRUS_BAD_DIR)/$$name.out; echo "The activity check passed $$name."; exit 1; \
	  fi; \
	  echo "bad input $$name"; sed 's/^/  /' $(VIRUS_BAD_DIR)/$$name.out; \
	  grep -qF -- "$$reason" $(VIRUS_BAD_DIR)/$$name.out || { echo "$$name did not fail with: $$reason"; exit 1; }; \
	done
	@echo "PASS: the activity check fails on each bad input"
	@$(call virus_read,$(TOP_LIBS),$(VIRUS_CASES)/top.v $(VIRUS_CASES)/bank.v,$(VIRUS_BAD_DIR)/good.saif,$(VIRUS_BAD_DIR)/read_good)
	@if ( $(call virus_read,$(TOP_LIBS),$(VIRUS_CASES)/top.v $(VIRUS_CASES)/bank.v,$(VIRUS_CASES)/simulator.saif,$(VIRUS_BAD_DIR)/read_simulator) ) \
	  > $(VIRUS_BAD_DIR)/read_simulator.out; then \
	  cat $(VIRUS_BAD_DIR)/read_simulator.out; echo "The read passed the simulator's own file."; exit 1; fi
	@sed 's/^/  /' $(VIRUS_BAD_DIR)/read_simulator.out
	@echo "PASS: the read leaves pins unannotated in the simulator's own file"
