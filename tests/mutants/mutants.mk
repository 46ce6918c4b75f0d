# Mutant proofs and bench runs on patched copies of the RTL, outside CI
#
#   make mutant-proofs     the bank core against the top 110, bank 103 and top8 2 mutants, and three bad inputs
#   make mutant-bench      the bench built on the bank 27 and top 10 mutants, each run must fail

MUTANT_DIR := $(BUILD)/mutants
MUTANT_PATCHES := tests/mutants/patches

.PHONY: mutant-proofs mutant-bench

mutant-proofs:
	tests/mutants/prove.sh top_110 $(MUTANT_PATCHES)/top_110.patch 1 equal $(MUTANT_DIR)
	tests/mutants/prove.sh bank_103 $(MUTANT_PATCHES)/bank_103.patch 2 equal $(MUTANT_DIR)
	tests/mutants/prove.sh bank_103_short_reset $(MUTANT_PATCHES)/bank_103.patch 1 differ $(MUTANT_DIR)
	tests/mutants/prove.sh c1_state_frozen $(MUTANT_PATCHES)/c1_state_frozen.patch 1 differ $(MUTANT_DIR)
	tests/mutants/prove.sh top8_2 $(MUTANT_PATCHES)/top8_2.patch 1 equal $(MUTANT_DIR)
	tests/mutants/prove.sh c1_resync_r_enable_inverted tests/cases/c1_resync_r_enable_inverted.patch 1 differ $(MUTANT_DIR)

# Each entry is patch:run, with ':' between plusargs as in SIM_RUNS
MUTANT_BENCH_RUNS := bank_27:test=aging:seed=6 top_10:test=mbist:macro_watch

mutant-bench:
	@for entry in $(MUTANT_BENCH_RUNS); do \
	  name=$${entry%%:*}; \
	  run=$${entry#*:}; \
	  dir=$(MUTANT_DIR)/bench_$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  patch -s -p1 -d $$dir < $(MUTANT_PATCHES)/$$name.patch; \
	  verilator --binary --timing -j $(SIM_BUILD_THREADS) -Wno-fatal --top-module fernbird_ctc_tb \
	    --Mdir $$dir/verilator -o fernbird_ctc_tb $(patsubst rtl/%,$$dir/rtl/%,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) \
	    $(addprefix -v ,$(SIM_CELLS)) > $$dir/build.log 2>&1 || { tail -n 40 $$dir/build.log; exit 1; }; \
	  args="+$$(echo "$$run" | sed 's/:/ +/g')"; \
	  $$dir/verilator/fernbird_ctc_tb $$args +verilator+error+limit+50 > $$dir/run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$dir/run.log | tail -n 1); \
	  grep -m 3 -E 'Error|error' $$dir/run.log | sed "s/^/$$name: /"; \
	  if [ "$$verdict" = "BENCH FAIL" ]; then echo "PASS $$name: $$args fails on the mutant"; \
	  else echo "FAIL $$name: $$args gave '$$verdict' on the mutant"; exit 1; fi; \
	done
