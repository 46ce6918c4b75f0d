# Bench of eco1: the patched bench on the patched RTL, and on the release's RTL

.PHONY: eco-bench eco-bench-base

# Runs
# The patched bench runs the RST cases at the end of its latency run and alone as rst_exact.
# At eight banks a short list covers the cases and the runs whose flows send RSTs at random.
ECO_BENCH_RUNS := $(SIM_RUNS) test=rst_exact:seed=9
ECO_BENCH8_RUNS := test=latency test=rst_exact:seed=10 test=random:seed=3 test=collide:seed=5

# The release's RTL with 30-bench.patch alone must fail in exactly the steps of the list, which
# are the RST steps whose outcome the new rule changes and REVISION.
ECO_BENCH_PATCH := eco/eco1/30-bench.patch
ECO_BENCH_BASE_RUNS := test=rst_exact:seed=9
ECO_BENCH_BASE_FAILURES := tests/cases/eco1_bench_base_failures.txt

# Builds from a copy's file list, six banks and eight. The copy's folder is the stem, so these
# rules serve eco-source's copy and the bench-only copy alike.
%/bench/six/fernbird_ctc_tb: %/tb/sources.f
	@mkdir -p $(dir $(@D))
	$(call bench_build,$(@D),-f $(abspath $<),,)

%/bench/eight/fernbird_ctc_tb: %/tb/sources.f
	@mkdir -p $(dir $(@D))
	$(call bench_build,$(@D),-f $(abspath $<),,$(call bench_define,CTC_NUM_BANKS=8))

eco-bench:
	@test -n "$(ECO_SRC)" || { echo "FAIL: eco/eco.mk, which makes the patched copy, is not included"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_DIR)/bench/six/fernbird_ctc_tb $(ECO_DIR)/bench/eight/fernbird_ctc_tb
	@echo "six banks"
	@$(call bench_runs,$(ECO_DIR)/bench/six/fernbird_ctc_tb,$(ECO_BENCH_RUNS),$(ECO_DIR)/bench/six)
	@echo "eight banks"
	@$(call bench_runs,$(ECO_DIR)/bench/eight/fernbird_ctc_tb,$(ECO_BENCH8_RUNS),$(ECO_DIR)/bench/eight)
	@! grep -v 'BENCH PASS' $(ECO_DIR)/bench/six/bench.txt $(ECO_DIR)/bench/eight/bench.txt > /dev/null
	@echo "PASS: every run of the patched bench passes on the patched RTL"

# The bench-only copy lives in a folder of its own, made by eco-source with that one patch
ECO_BENCH_BASE_DIR = $(ECO_DIR)/bench_base

eco-bench-base:
	@test -n "$(ECO_SRC)" || { echo "FAIL: eco/eco.mk, which makes the patched copy, is not included"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_BENCH_BASE_DIR)/bench/six/fernbird_ctc_tb \
	  ECO_DIR=$(ECO_BENCH_BASE_DIR) ECO_PATCHES=$(ECO_BENCH_PATCH)
	@$(call bench_runs,$(ECO_BENCH_BASE_DIR)/bench/six/fernbird_ctc_tb,$(ECO_BENCH_BASE_RUNS),$(ECO_BENCH_BASE_DIR)/bench/six)
	@for run in $(ECO_BENCH_BASE_RUNS); do \
	  log=$(ECO_BENCH_BASE_DIR)/bench/six/run_$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  grep -qx 'BENCH FAIL' $$log || { echo "FAIL: $$run passed on the release's RTL"; exit 1; }; \
	  grep -q '^RST CASES .* 0 errors outside them$$' $$log || { grep '^RST CASES' $$log; tail -n 5 $$log; \
	    echo "FAIL: $$run failed outside its RST steps, or stopped before its summary"; exit 1; }; \
	  sed -n 's/^RST CASE FAIL //p' $$log | LC_ALL=C sort > $$log.failures; \
	  grep -v '^#' $(ECO_BENCH_BASE_FAILURES) | LC_ALL=C sort | diff - $$log.failures > $$log.diff \
	    || { cat $$log.diff; echo "FAIL: $$run failed in other steps than $(ECO_BENCH_BASE_FAILURES) lists ('>' not listed, '<' passed)"; exit 1; }; \
	  grep '^RST CASES' $$log; \
	  echo "PASS: $$run fails on the release's RTL in exactly the $$(wc -l < $$log.failures) listed steps"; \
	done
