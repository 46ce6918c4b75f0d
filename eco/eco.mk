# ECO eco1: the release's sources with the ECO's patches applied, in a copy under the build folder

ECO_NAME := eco1
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

ECO_COPIED := rtl tb doc designs tests
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SOURCE_DONE := $(ECO_DIR)/source.done

.PHONY: eco-source eco-sim eco-lint eco-bank-synth eco-source-bad-case eco-lint-bad-case eco-bank-patch \
  eco-bank-patch-timing eco-bank-patch-proof

# Patched copy
# The copy is made afresh beside the old one and replaces it only when every patch applied.
eco-source: $(ECO_SOURCE_DONE)

$(ECO_STAMPS)/source.hash: content-stamps
	$(call content_stamp,$@,$(ECO_COPIED_FILES) $(ECO_PATCHES) eco/apply_patches.sh,$(ECO_NAME) $(ECO_PATCHES))

$(ECO_SOURCE_DONE): $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	eco/apply_patches.sh $(ECO_SRC).new $(ECO_PATCHES)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# Testbench run on the patched copy
# The file list is the one that make sim reads, taken from the copy. ECO_SIM_BENCH names the
# bench files if a patch adds one.
ECO_SIM_DIR := $(ECO_DIR)/tb
ECO_SIM_BENCH ?= $(SIM_BENCH)

$(ECO_SIM_DIR)/sources.f: $(ECO_SOURCE_DONE)
	mkdir -p $(@D)
	ls $(abspath $(ECO_SRC))/rtl/ctc_pkg.sv > $@
	ls $(abspath $(ECO_SRC))/rtl/*.sv | grep -v '/ctc_pkg\.sv$$' | LC_ALL=C sort >> $@
	printf '%s\n' $(addprefix $(abspath $(ECO_SRC))/,$(SIM_MODELS) $(ECO_SIM_BENCH)) >> $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@

eco-sim: $(ECO_SIM_DIR)/sources.f
	$(call eco_sim,$(ECO_SIM_DIR)/sources.f,$(ECO_SIM_DIR)/sim_cache,$(ECO_SIM_DIR)/sim_$(TEST)_$(SEED).log)

# Lint against the release
# The release's own warnings are allowed, and any other fails.
ECO_LINT_DIR := $(ECO_DIR)/lint

eco-lint: $(SIM_DIR)/sources.f $(ECO_SIM_DIR)/sources.f
	mkdir -p $(ECO_LINT_DIR)
	$(call eco_lint,$(SIM_DIR)/sources.f,$(ECO_LINT_DIR)/release.txt)
	$(call eco_lint,$(ECO_SIM_DIR)/sources.f,$(ECO_LINT_DIR)/$(ECO_NAME).txt)
	LC_ALL=C comm -13 $(ECO_LINT_DIR)/release.txt $(ECO_LINT_DIR)/$(ECO_NAME).txt > $(ECO_LINT_DIR)/new.txt
	@if [ -s $(ECO_LINT_DIR)/new.txt ]; then \
	  echo "FAIL: lint warnings of $(ECO_NAME) that the release does not have:"; cat $(ECO_LINT_DIR)/new.txt; exit 1; \
	fi
	@echo "PASS: $(ECO_NAME) lints with the release's $$(wc -l < $(ECO_LINT_DIR)/release.txt) warnings and no others"

# Synthesis of the patched bank
# The recipe is bank-synth's, at fewer threads, on the copy's bank sources. Synthesis reads
# includes from the checkout's rtl/, so a patched bank source must include nothing.
ECO_BANK_SYNTH_DIR := $(ECO_DIR)/ctc_bank/synth
ECO_BANK_NETLIST := $(ECO_BANK_SYNTH_DIR)/ctc_bank.v
ECO_BANK_RTL := $(addprefix $(ECO_SRC)/,$(BANK_RTL))
ECO_SYNTH_THREADS ?= 3

$(ECO_STAMPS)/bank_synth.hash: $(ECO_SOURCE_DONE) content-stamps
	$(call content_stamp,$@,$(ECO_BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BANK_LIBS) $(BANK_SYNTH_DONT_USE))

$(ECO_BANK_NETLIST): SYNTH_THREADS = $(ECO_SYNTH_THREADS)
$(ECO_BANK_NETLIST): $(ECO_STAMPS)/bank_synth.hash
	@! grep -n '`include' $(ECO_BANK_RTL) || { echo "FAIL: a patched bank source includes a file"; exit 1; }
	$(call synthesize,ctc_bank,$(ECO_BANK_RTL),$(BANK_SDC),$(BANK_LIBS),$(BANK_SYNTH_DONT_USE),$(ECO_BANK_SYNTH_DIR))

eco-bank-synth: $(ECO_BANK_NETLIST)
	@echo "$(ECO_NAME): $$(grep -o '\[FLOW-040\][^;]*' $(ECO_BANK_SYNTH_DIR)/synth.log)"
	@if [ -f $(BANK_SYNTH_DIR)/synth.log ]; then \
	  echo "release: $$(grep -o '\[FLOW-040\][^;]*' $(BANK_SYNTH_DIR)/synth.log)"; \
	else \
	  echo "release: not synthesized in this build folder (make bank-synth)"; \
	fi

# Gate-level patch of the routed bank
# The script reads the release's final DEF and netlist and flat elaborations of the release's RTL
# and of the patched copy, finds the nets to cut and the nets that carry the compare's inputs by
# simulation, and maps the new logic onto the bank's spare cells. It writes the connection
# changes, the patched netlist and a summary.
ECO_PATCH_DIR := $(ECO_DIR)/ctc_bank/patch
ECO_PATCH_CONNECTIONS := $(ECO_PATCH_DIR)/connections.tsv
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/ctc_bank.v
ECO_RTL_MODELS := $(ECO_DIR)/ctc_bank/rtl_models
ECO_MODEL_LIBS := $(filter %/fakeram_256x128.lib %/fakeram_256x64.lib %_SEQ_RVT_SS_nldm_220123.lib,$(BANK_LIBS))
ECO_PATCH_SIGNALS := --top ctc_bank --seq u_pipe.u_track.seq --end u_pipe.u_track.end_s \
  --rst u_pipe.u_track.class_rst --resync u_pipe.u_track.resync_s --hold u_pipe.u_track.hold --constant scan_en=0

# $(call eco_rtl_model,SOURCES,JSON) elaborates the bank flat, in single-bit gates, with the
# macros and clock gates as boxes
define eco_rtl_model
yosys -q -l $(basename $(2)).log -p '$(foreach lib,$(ECO_MODEL_LIBS),read_liberty -lib $(lib);) \
  read_slang --ignore-assertions -I $(abspath rtl) $(abspath $(1)) --top ctc_bank; hierarchy -top ctc_bank; \
  proc; flatten; opt_clean; memory -nomap; memory_map; opt_clean; techmap; opt_clean; write_json $(2)'
endef

$(ECO_STAMPS)/bank_patch.hash: $(BANK_FINAL_DEF) $(ECO_SOURCE_DONE) content-stamps
	$(call content_stamp,$@,$(BANK_FINAL_DEF) $(BANK_FINAL)/ctc_bank.v $(BANK_RTL) $(ECO_BANK_RTL) scripts/eco_patch.py,$(BANK_LIBS) $(BANK_LEFS) $(ECO_PATCH_SIGNALS))

eco-bank-patch: $(ECO_PATCH_NETLIST)

$(ECO_PATCH_NETLIST) $(ECO_PATCH_CONNECTIONS) &: $(ECO_STAMPS)/bank_patch.hash
	rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR) $(ECO_RTL_MODELS)
	$(call eco_rtl_model,$(BANK_RTL),$(ECO_RTL_MODELS)/release.json)
	$(call eco_rtl_model,$(ECO_BANK_RTL),$(ECO_RTL_MODELS)/$(ECO_NAME).json)
	$(PYTHON) scripts/eco_patch.py build --def $(BANK_FINAL_DEF) --netlist $(BANK_FINAL)/ctc_bank.v \
	  --liberty $(BANK_LIBS) --lef $(BANK_LEFS) --release-rtl $(ECO_RTL_MODELS)/release.json \
	  --patched-rtl $(ECO_RTL_MODELS)/$(ECO_NAME).json $(ECO_PATCH_SIGNALS) --out $(ECO_PATCH_DIR) \
	  > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	grep -E '^(cut|PASS|Gates:|New nets|Pin changes|Spare gates|Longest)' $(ECO_PATCH_DIR)/patch.log

# Setup estimate of the patch, before and after, with wires estimated from placement at the slow corner
ECO_PATCH_TIMING := $(ECO_PATCH_DIR)/timing.tsv

eco-bank-patch-timing: $(ECO_PATCH_CONNECTIONS)
	TIMING_LIBS='$(BANK_LIBS)' TIMING_DB=$(abspath $(BANK_FINAL))/ctc_bank.odb \
	  TIMING_SDC=$(abspath $(BANK_FINAL))/ctc_bank.sdc TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  PATCH_FILE=$(abspath $(ECO_PATCH_CONNECTIONS)) TIMING_REPORT=$(abspath $(ECO_PATCH_TIMING)) \
	  $(call eco_pnr_script,$(abspath scripts/eco_patch_timing.tcl),$(abspath $(ECO_PATCH_DIR))/timing.log)
	cat $(ECO_PATCH_TIMING)

# Proofs of the patch
# The patched netlist must equal the patched RTL's synthesis and the patched RTL. Compared register
# by register with the release's routed netlist, it must differ, and only at the registers whose
# next state the ECO changes (the README's table).
ECO_PROOF_DIR := $(ECO_DIR)/ctc_bank/proof
ECO_CHANGED_REGISTERS := u_pipe\.result_state_[ab]\[[0-9]+\]|u_pipe\.result_state_write|u_out\.g_verdict_entry\[[0-3]\]\.entry\[[1-4]\]

$(ECO_STAMPS)/patch_proof.hash: $(ECO_PATCH_NETLIST) $(ECO_BANK_NETLIST) content-stamps
	$(call content_stamp,$@,$(ECO_PATCH_NETLIST) $(ECO_BANK_NETLIST) $(BANK_FINAL)/ctc_bank.v $(ECO_BANK_RTL) $(EQUIVALENCE_INPUTS) $(TOOLS_DIR)/eco_patch.mk,$(BANK_LIBS))

eco-bank-patch-proof: $(ECO_PROOF_DIR)/pass

$(ECO_PROOF_DIR)/pass: $(ECO_STAMPS)/patch_proof.hash
	rm -f $@
	$(call netlist_equivalence_job,ctc_bank,$(ECO_BANK_NETLIST),$(ECO_PATCH_NETLIST),$(BANK_LIBS),$(ECO_BANK_SYNTH_DIR)/stages,$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(ECO_PROOF_DIR)/synthesis)
	$(call equivalence_run,$(ECO_PROOF_DIR)/synthesis,0)
	$(call rtl_equivalence_job,ctc_bank,$(ECO_BANK_RTL),$(ECO_PATCH_NETLIST),$(BANK_LIBS),$(BANK_SYNTH_DIR)/stages,$(ECO_BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(ECO_PROOF_DIR)/rtl)
	$(call equivalence_run,$(ECO_PROOF_DIR)/rtl,0)
	$(call paired_equivalence_job,ctc_bank,$(BANK_FINAL)/ctc_bank.v,$(ECO_PATCH_NETLIST),$(BANK_LIBS),scan_out,{scan_en: 0},clk,$(ECO_PROOF_DIR)/release)
	$(call differs_only_at,$(ECO_PROOF_DIR)/release,$(ECO_CHANGED_REGISTERS))
	@echo "PASS: the patched netlist equals $(ECO_NAME)'s synthesis and RTL, and differs from the release's at the ECO's registers alone"
	touch $@

# Bad cases
# Each passes only when its target, run on a copy of its own, fails on its bad input for the
# expected reason.
ECO_BAD_DIR := $(ECO_DIR)/bad_cases
ECO_SOURCE_BAD_PATCHES := tests/cases/eco_patch_reject.patch tests/cases/eco_patch_offset.patch
ECO_LINT_BAD_PATCH := tests/cases/eco_lint_width.patch

eco-source-bad-case:
	@mkdir -p $(ECO_BAD_DIR)
	@for patch in $(ECO_SOURCE_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  log=$(ECO_BAD_DIR)/$$name.log; \
	  if $(MAKE) --no-print-directory eco-source ECO_DIR=$(ECO_BAD_DIR)/$$name ECO_PATCHES=$$patch > $$log 2>&1; then \
	    echo "FAIL: eco-source took $$patch"; exit 1; \
	  fi; \
	  grep -q 'does not apply exactly' $$log || { tail -n 20 $$log; echo "FAIL: eco-source stopped on $$patch for another reason"; exit 1; }; \
	  grep '^  Hunk' $$log; \
	  echo "PASS: eco-source refuses $$patch"; \
	done

eco-lint-bad-case:
	@mkdir -p $(ECO_BAD_DIR)
	@log=$(ECO_BAD_DIR)/eco_lint_width.log; \
	if $(MAKE) --no-print-directory eco-lint ECO_DIR=$(ECO_BAD_DIR)/eco_lint_width ECO_PATCHES=$(ECO_LINT_BAD_PATCH) > $$log 2>&1; then \
	  echo "FAIL: eco-lint passed $(ECO_LINT_BAD_PATCH)"; exit 1; \
	fi; \
	grep -q '^FAIL: lint warnings' $$log || { tail -n 20 $$log; echo "FAIL: eco-lint stopped for another reason"; exit 1; }; \
	grep -A1 '^FAIL: lint warnings' $$log; \
	echo "PASS: eco-lint refuses $(ECO_LINT_BAD_PATCH)"

# The patch proof's bad case names the equivalence checker's messages
include tools/eco_patch.mk
