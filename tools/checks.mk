# The project's own checks in Poppy and tclsh: four-state reset, scan shift, SLVT share, March C- on the final netlists

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_POPPY = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1

# Kit cell models
# The platform has RVT models only. The other flavours are the same cells under another
# suffix, so copies are renamed in the build folder at run time.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_RVT := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(wildcard $(CELL_MODEL_DIR)/empty.v)
CELL_MODEL_COPIES := $(CHECKS_DIR)/cells
CELL_FLAVOURS := L SL SRAM
# The RTL instantiates the ICG and tie cells
RTL_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MEMORY_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

CHECKS_RTL := rtl/ctc_pkg.sv $(filter-out rtl/ctc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv

.PHONY: xcheck-rtl xcheck-netlist scan-shift vt-share xcheck-rtl-bad-case xcheck-netlist-bad-case \
  scan-shift-bad-case vt-share-bad-case checks-bad-cases cell-models

# Each NAME-bad-case passes only when check NAME fails on its bad input
checks-bad-cases: xcheck-rtl-bad-case xcheck-netlist-bad-case scan-shift-bad-case vt-share-bad-case

# Cell models for every flavour
cell-models: $(CELL_MODEL_COPIES)/done

$(CELL_MODEL_COPIES)/done: $(CELL_MODELS_RVT)
	@test -n "$(CELL_MODELS_RVT)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(CELL_MODEL_COPIES) && mkdir -p $(CELL_MODEL_COPIES)
	for model in $(CELL_MODELS_RVT); do \
	  for flavour in $(CELL_FLAVOURS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODEL_COPIES)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	touch $@

CELL_MODELS = $(CELL_MODELS_RVT) $(wildcard $(CELL_MODEL_COPIES)/*.v)

# Four-state reset check
# $(call xcheck,DIR,SIMULATOR OPTIONS) runs the bench from all-X, once with mbist_mode low and
# once high, and passes only on exit 0 with XCHECK PASS. Both runs go ahead whatever the first
# gives, and the recipe fails after them.
define xcheck
status=0; \
for mode in 0 1; do \
  log=$(1)/mbist_mode_$$mode.log; \
  start=$$(date +%s.%N); \
  $(CHECKS_POPPY) -f $(1)/sources.f --top xcheck_tb --cache $(1)/poppy $(2) $$([ $$mode = 1 ] && echo +mbist) \
    > $$log 2>&1; \
  code=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  if [ $$code -eq 0 ] && grep -qx 'XCHECK PASS' $$log; then \
    echo "PASS xcheck mbist_mode $$mode ($$seconds s)"; \
  else \
    echo "FAIL xcheck mbist_mode $$mode (exit $$code, $$seconds s), see $$log"; \
    grep -E '^unknown:|^scan_out:|ERROR|[Ee]rror:' $$log | head -n 40 | sed 's/^/  /'; \
    status=1; \
  fi; \
done; \
exit $$status
endef

XCHECK_RTL_DIR := $(CHECKS_DIR)/xcheck_rtl

xcheck-rtl:
	mkdir -p $(XCHECK_RTL_DIR)
	$(PYTHON) tests/xcheck/sources.py --rtl $(CHECKS_RTL) --model $(MEMORY_MODELS) --cells $(RTL_CELL_MODELS) \
	  --bench $(XCHECK_BENCH) > $(XCHECK_RTL_DIR)/sources.f
	@$(call xcheck,$(XCHECK_RTL_DIR),)

# NETLIST may list the top's netlist and the bank's; RTL stands in for any module they leave out
XCHECK_NETLIST_DIR = $(CHECKS_DIR)/xcheck_netlist$(TOP_SUFFIX)

xcheck-netlist: cell-models
	@test -n "$(NETLIST)" || { echo "FAIL: give NETLIST=FILE..."; exit 1; }
	mkdir -p $(XCHECK_NETLIST_DIR)
	$(PYTHON) tests/xcheck/sources.py --rtl $(CHECKS_RTL) --netlist $(NETLIST) --model $(MEMORY_MODELS) \
	  --cells $(CELL_MODELS) --bench $(XCHECK_BENCH) > $(XCHECK_NETLIST_DIR)/sources.f
	@$(call xcheck,$(XCHECK_NETLIST_DIR),-nospecify)

# The bad inputs, in RTL and as a netlist, must fail both runs, on verdict0_valid alone
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad

define xcheck_expect_failure
@if ( $(call xcheck,$(1),$(2)) ); then echo "The reset check passed a bad design."; exit 1; fi
@for mode in 0 1; do \
  unknown=$$(grep '^unknown:' $(1)/mbist_mode_$$mode.log | awk '{print $$2}' | tr '\n' ' '); \
  [ "$$unknown" = "verdict0_valid " ] || { echo "Expected verdict0_valid alone, found: $$unknown"; exit 1; }; \
done
@echo "PASS: the reset check fails on its bad input"
endef

xcheck-rtl-bad-case:
	mkdir -p $(XCHECK_BAD_DIR)/rtl
	$(PYTHON) tests/xcheck/sources.py --rtl rtl/ctc_pkg.sv tests/cases/xcheck_unreset_valid.sv \
	  --bench $(XCHECK_BENCH) > $(XCHECK_BAD_DIR)/rtl/sources.f
	$(call xcheck_expect_failure,$(XCHECK_BAD_DIR)/rtl,)

xcheck-netlist-bad-case: cell-models
	mkdir -p $(XCHECK_BAD_DIR)/netlist
	$(PYTHON) tests/xcheck/sources.py --rtl $(CHECKS_RTL) --netlist tests/cases/xcheck_unreset_valid_netlist.v \
	  --model $(MEMORY_MODELS) --cells $(CELL_MODELS) --bench $(XCHECK_BENCH) > $(XCHECK_BAD_DIR)/netlist/sources.f
	$(call xcheck_expect_failure,$(XCHECK_BAD_DIR)/netlist,-nospecify)

# Scan shift
# $(call scan_shift,DIR,NETLIST FILES) traces every chain, writes the shift bench for them and
# runs it on the netlist with the kit's cell models, all chains in parallel.
# The netlists are copied first, and both the tracer and the simulator read the copies. A
# partition build that rewrites its final netlist during the check would otherwise give a bench
# traced from one netlist and run on another, and every chain of that partition would fail.
define scan_shift
start=$$(date +%s.%N); \
rm -rf $(1)/netlist && mkdir -p $(1)/netlist && \
netlists=$$(index=0; for file in $(2); do \
  index=$$((index + 1)); copy=$(abspath $(1))/netlist/$$index-$$(basename $$file); \
  cp "$$file" "$$copy" || exit 1; echo "$$copy"; done) && \
( cd $(1)/netlist && md5sum * ) > $(1)/netlists.md5 && \
$(PYTHON) tests/scan/trace_chains.py --netlist $$netlists --cells $(CELL_MODELS) $(MEMORY_MODELS) \
  --report $(1)/chains.txt --bench $(1)/scan_tb.sv && \
printf '%s\n' $$netlists $(abspath $(MEMORY_MODELS) $(1)/scan_tb.sv) > $(1)/sources.f && \
printf -- '-v %s\n' $(abspath $(CELL_MODELS)) >> $(1)/sources.f && \
{ $(CHECKS_POPPY) -f $(1)/sources.f --top scan_tb --cache $(1)/poppy -nospecify > $(1)/shift.log 2>&1; \
  code=$$?; grep -E '^chain|chains shifted|ERROR' $(1)/shift.log | head -n 40; \
  [ $$code -eq 0 ] && grep -qx 'SCAN PASS' $(1)/shift.log; }; \
status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status -eq 0 ]; then echo "PASS scan shift ($$seconds s)"; else echo "FAIL scan shift ($$seconds s), see $(1)"; fi; \
exit $$status
endef

SCAN_DIR = $(CHECKS_DIR)/scan$(TOP_SUFFIX)

scan-shift: cell-models
	@test -n "$(NETLIST)" || { echo "FAIL: give NETLIST=FILE..."; exit 1; }
	@$(call scan_shift,$(SCAN_DIR),$(NETLIST))

# Each bad input must fail, for its own reason
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad
SCAN_BAD_CASES := scan_broken_chain:'broken after c2_f1' \
                  scan_no_chains:'no scan chain found' \
                  scan_long_chain:'301 flops, over the limit of 300' \
                  scan_gated_clock:'chain 1 (3 flops)' \
                  scan_gate_not_enable:'broken after c1_f1' \
                  scan_gate_inverted:'broken after c1_f1'

scan-shift-bad-case: cell-models
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/cases/scan_long_chain.py > $(SCAN_BAD_DIR)/scan_long_chain.v
	cp tests/cases/scan_broken_chain.v tests/cases/scan_no_chains.v tests/cases/scan_gated_clock.v \
	  tests/cases/scan_gate_not_enable.v tests/cases/scan_gate_inverted.v $(SCAN_BAD_DIR)/
	@for entry in $(SCAN_BAD_CASES); do \
	  name=$${entry%%:*}; \
	  reason=$${entry#*:}; \
	  echo "bad input $$name"; \
	  if ( $(call scan_shift,$(SCAN_BAD_DIR)/$$name,$(SCAN_BAD_DIR)/$$name.v) ) > $(SCAN_BAD_DIR)/$$name.log 2>&1; then \
	    cat $(SCAN_BAD_DIR)/$$name.log; echo "The scan check passed $$name."; exit 1; \
	  fi; \
	  sed 's/^/  /' $(SCAN_BAD_DIR)/$$name.log; \
	  grep -qF "$$reason" $(SCAN_BAD_DIR)/$$name.log || { echo "$$name did not fail with: $$reason"; exit 1; }; \
	done
	@echo "PASS: the scan check fails on each bad input"

# SLVT share of a DEF or a netlist
vt-share:
	@test -n "$(DEF)" || { echo "FAIL: give DEF=FILE (a DEF or a Verilog netlist)"; exit 1; }
	tclsh scripts/check_vt_share.tcl $(DEF)

vt-share-bad-case:
	mkdir -p $(CHECKS_DIR)
	@if tclsh scripts/check_vt_share.tcl tests/cases/vt_slvt_heavy.def > $(CHECKS_DIR)/vt_bad.log; then \
	  cat $(CHECKS_DIR)/vt_bad.log; echo "The SLVT check passed a bad layout."; exit 1; fi
	@cat $(CHECKS_DIR)/vt_bad.log
	@grep -q '^FAIL vt_share: SLVT 40.00%' $(CHECKS_DIR)/vt_bad.log
	@echo "PASS: the SLVT check fails on its bad input"

# March C- on the final netlists
# $(call march,DIR,NETLIST FILES,RUNS) runs the bench's memory BIST test on copies of the top's
# and the bank's netlists, with the bank's netlist in every bank and no RTL of either level. Each
# word of RUNS is NAME:PLUSARGS, with ':' between plusargs. A run passes on exit 0 with BENCH
# PASS as its last verdict line, and a run that could not start fails. The bench is built for
# NUM_BANKS, and the top's netlist, the first, must place that many banks.
# The first run fills the simulator's cache alone, and the others then share it two at a time.
# Globbing is turned off before the runs, because their plusargs hold brackets.
MARCH_TIMEOUT ?= 600

define march
prepared=no; \
rm -rf $(1) && mkdir -p $(1)/netlist && \
netlists=$$(index=0; for file in $(2); do \
  index=$$((index + 1)); copy=$(abspath $(1))/netlist/$$index-$$(basename $$file); \
  cp "$$file" "$$copy" || exit 1; echo "$$copy"; done) && \
( cd $(1)/netlist && md5sum * ) > $(1)/netlists.md5 && \
placed=$$(grep -c '^ *ctc_bank ' "$$(echo "$$netlists" | head -n 1)" || true) && \
{ [ "$$placed" = $(NUM_BANKS) ] || { echo "FAIL: the top's netlist places $$placed banks, NUM_BANKS is $(NUM_BANKS)"; false; }; } && \
printf '%s\n' +define+CTC_NUM_BANKS=$(NUM_BANKS) $(abspath rtl/ctc_pkg.sv) $$netlists $(abspath $(MEMORY_MODELS) $(SIM_BENCH)) \
  > $(1)/sources.f && \
printf -- '-v %s\n' $(abspath $(CELL_MODELS)) >> $(1)/sources.f && \
prepared=yes; \
set -f; \
march_run() { \
  name=$${1%%:*}; \
  plusargs="+$$(echo "$${1#*:}" | sed 's/:/ +/g')"; \
  log=$(1)/$$name.log; \
  start=$$(date +%s.%N); \
  timeout $(MARCH_TIMEOUT) $(CHECKS_POPPY) -f $(1)/sources.f --top fernbird_ctc_tb --cache $(1)/poppy -nospecify \
    $$plusargs > $$log 2>&1; \
  code=$$?; \
  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "PASS march $$name ($$seconds s)"; \
  else \
    echo "FAIL march $$name (exit $$code, $$seconds s), see $$log"; \
  fi > $(1)/$$name.result; \
  grep -E '^MBIST_FAIL|^ERROR|[Ee]rror:' $$log | head -n 10 | sed 's/^/  /' >> $(1)/$$name.result; \
}; \
if [ $$prepared = yes ]; then \
  first=yes; \
  for entry in $(3); do \
    if [ $$first = yes ]; then march_run $$entry; first=no; continue; fi; \
    [ $$(jobs -rp | wc -l) -lt 2 ] || wait -n; \
    march_run $$entry & \
  done; \
  wait; \
else \
  echo "FAIL: the netlists could not be copied or listed"; \
fi; \
status=0; \
for entry in $(3); do \
  name=$${entry%%:*}; \
  if [ -f $(1)/$$name.result ]; then cat $(1)/$$name.result; else echo "FAIL march $$name (not run)"; fi; \
  head -n 1 $(1)/$$name.result 2>/dev/null | grep -q '^PASS' || status=1; \
done; \
exit $$status
endef

MARCH_DIR = $(CHECKS_DIR)/march$(TOP_SUFFIX)

# A macro's flag is bit 6 * bank + way, plus 2 for state A and 4 for state B. The eight-bank
# derivative's faults sit in banks 6 and 7, whose flags the base does not have.
MARCH_RUNS_BASE := clean:test=mbist \
                   fault15:test=mbist:sram_fault=g_bank[2].u_bank.g_way[1].u_state_a:fault_macro=15 \
                   fault28:test=mbist:sram_fault=g_bank[4].u_bank.g_way[0].u_state_b:fault_macro=28
MARCH_RUNS_DERIVATIVE := clean:test=mbist \
                         fault39:test=mbist:sram_fault=g_bank[6].u_bank.g_way[1].u_state_a:fault_macro=39 \
                         fault46:test=mbist:sram_fault=g_bank[7].u_bank.g_way[0].u_state_b:fault_macro=46
MARCH_RUNS = $(if $(TOP_SUFFIX),$(MARCH_RUNS_DERIVATIVE),$(MARCH_RUNS_BASE))

.PHONY: march-netlist march-netlist-bad-case

# NETLIST defaults to the final netlists of the top that NUM_BANKS selects and of the bank
march-netlist: cell-models
	@$(call march,$(MARCH_DIR),$(or $(NETLIST),$(MARCH_FINAL_NETLISTS)),$(MARCH_RUNS))

# The bad inputs are the state A macro of bank 2, way 1 (macro 15) made faulty while the bench
# is told to expect no fault, and a bench built for two banks more than the netlists place. They
# run on the final netlists unless NETLIST names others, so they are left out of checks-bad-cases,
# whose landing run has no final netlists.
MARCH_BAD_DIR := $(CHECKS_DIR)/march_bad
MARCH_BAD_RUNS := undeclared_fault:test=mbist:sram_fault=g_bank[2].u_bank.g_way[1].u_state_a
MARCH_BAD_REASON := macro fail flags 000000008000, expected 000000000000
MARCH_FINAL_NETLISTS = $(TOP_FINAL)/fernbird_ctc.v $(BANK_FINAL)/ctc_bank.v
MARCH_OTHER_BANKS = $(shell echo $$(($(NUM_BANKS) + 2)))

march-netlist-bad-case: cell-models
	@mkdir -p $(CHECKS_DIR)
	@if ( $(call march,$(MARCH_BAD_DIR),$(or $(NETLIST),$(MARCH_FINAL_NETLISTS)),$(MARCH_BAD_RUNS)) ) \
	  > $(CHECKS_DIR)/march_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/march_bad.log; echo "The March check passed an undeclared SRAM fault."; exit 1; \
	fi
	@cat $(CHECKS_DIR)/march_bad.log
	@grep -qF '$(MARCH_BAD_REASON)' $(CHECKS_DIR)/march_bad.log || { echo "Expected: $(MARCH_BAD_REASON)"; exit 1; }
	@if $(MAKE) --no-print-directory march-netlist NUM_BANKS=$(MARCH_OTHER_BANKS) CHECKS_DIR=$(CHECKS_DIR)/march_bad_count \
	  NETLIST='$(or $(NETLIST),$(MARCH_FINAL_NETLISTS))' > $(CHECKS_DIR)/march_bad_count.log 2>&1; then \
	  cat $(CHECKS_DIR)/march_bad_count.log; echo "The March check passed a bench built for $(MARCH_OTHER_BANKS) banks."; exit 1; \
	fi
	@grep "^FAIL: the top's netlist places $(NUM_BANKS) banks" $(CHECKS_DIR)/march_bad_count.log
	@echo "PASS: the March check fails on its bad inputs"
