# Whole sign-off of both levels and the recorded sign-off figures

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

# The sign-off command writes each level's run to its default folder, where the top's power and
# levels checks look for the bank's run. The checks across the hierarchy read both runs.
SIGNOFF_BANK_RUN ?= build/signoff/ctc_bank
SIGNOFF_TOP_RUN ?= build/signoff/fernbird_ctc

.PHONY: signoff signoff-checks signoff-record signoff-release

# Steps
# $(call signoff_step,NAME,NEEDS,KIND,COMMAND,PENDING_KEY) runs COMMAND into the step's log and
# adds one line to the summary. A step is not run, and fails, when a step that it needs has
# failed. A sign-off run (KIND verdict) takes the verdict of its last line, and any other step
# (KIND exit) passes on exit 0 alone. An own check that ran and failed stays a failure, and its
# line names the row when signoff/pending lists that key.
define signoff_step
@log=$(SIGNOFF_STEPS)/$(1).log; start=$$(date +%s); \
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
printf '%-4s  %-24s %6d s  %s%s\n' $$status $(1) $$(( $$(date +%s) - start )) $$log "$$note" | tee -a $(SIGNOFF_SUMMARY)
endef

define signoff_start
@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS) && : > $(SIGNOFF_SUMMARY)
endef

define signoff_end
@echo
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
endef

# From the sources to GDS at both levels, the sign-off command at each, then the own checks.
# Every step runs whatever verdict an earlier one gave, and the summary lists them in order.
signoff:
	$(signoff_start)
	$(call signoff_step,bank-final,,exit,$(SIGNOFF_MAKE) bank-final)
	$(call signoff_step,bank-views,bank-final,exit,$(SIGNOFF_MAKE) bank-views)
	$(call signoff_step,bank-routed-image,bank-final,exit,$(SIGNOFF_MAKE) bank-routed-image)
	$(call signoff_step,signoff-ctc_bank,bank-final,verdict,$(SIGNOFF_RUN) signoff/ctc_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(call signoff_step,top-final,bank-views,exit,$(SIGNOFF_MAKE) top-final)
	$(call signoff_step,top-views,top-final,exit,$(SIGNOFF_MAKE) top-views)
	$(call signoff_step,signoff-fernbird_ctc,top-final,verdict,$(SIGNOFF_RUN) signoff/fernbird_ctc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(signoff_own_checks)
	$(signoff_end)

# The own checks alone, on the final layouts and sign-off runs as they stand
signoff-checks:
	$(signoff_start)
	$(signoff_own_checks)
	$(signoff_end)

# Both levels' sign-off runs with their figures written to runs/signoff.csv
signoff-record:
	@status=0; \
	$(SIGNOFF_RUN) signoff/ctc_bank.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF_RUN) signoff/fernbird_ctc.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# Release runs of both levels on the layouts that make signoff built, after its figures have
# been recorded and committed. Each level runs to its default folder, bank first, so the record
# run's reports are kept beside them.
SIGNOFF_RECORD_KEPT := $(SIGNOFF_DIR)/record_run

signoff-release:
	rm -rf $(SIGNOFF_RECORD_KEPT) && mkdir -p $(SIGNOFF_RECORD_KEPT)
	for level in ctc_bank fernbird_ctc; do \
	  mkdir -p $(SIGNOFF_RECORD_KEPT)/$$level && cp build/signoff/$$level/report.json $(SIGNOFF_RECORD_KEPT)/$$level/; \
	done
	$(SIGNOFF_RUN) signoff/ctc_bank.toml --release -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_DIR)/release_ctc_bank.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/release_ctc_bank.log
	$(SIGNOFF_RUN) signoff/fernbird_ctc.toml --release -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_DIR)/release_fernbird_ctc.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/release_fernbird_ctc.log

# One-page summary and worst-path table from a make signoff run
SUMMARY_RUN ?= $(error give SUMMARY_RUN, the run's name in runs/)
SUMMARY_COMMIT ?= $(shell git rev-parse --short HEAD)
SUMMARY_MAP ?= ../runs/images/$(SUMMARY_RUN)_flat_ir_vdd.png
SIGNOFF_SUMMARY_PY = python3 scripts/signoff_summary.py

.PHONY: signoff-summary signoff-summary-bad-case

signoff-summary:
	$(SIGNOFF_SUMMARY_PY) --bank $(SIGNOFF_BANK_RUN) --top $(SIGNOFF_TOP_RUN) --steps $(SIGNOFF_STEPS) \
	  --summary $(SIGNOFF_SUMMARY) --run $(SUMMARY_RUN) --commit $(SUMMARY_COMMIT) --map $(SUMMARY_MAP) \
	  --out doc/signoff_summary.rst --paths runs/$(SUMMARY_RUN)_paths.rst

# The trimmed case from run r13 passes, then fails with a flat-timing line lost and a report removed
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
	@echo "PASS: the summary fails on a lost line and a missing report"
