# Simulation and lint of an ECO's patched copy, for the targets in eco/eco.mk

ECO_SIM_THREADS ?= 2
ECO_SIM_BUILD_THREADS ?= 3

# $(call eco_sim,SOURCES_FILE,CACHE,LOG) runs one bench test (TEST, SEED, PLUSARGS) in Poppy,
# four-state, and passes only when the log ends with BENCH PASS
define eco_sim
poppy sim -f $(1) --top fernbird_ctc_tb --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_BUILD_THREADS) \
  --cache $(2) --seed $(SEED) +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) 2>&1 | tee $(3)
tail -n 1 $(3) | grep -qx 'BENCH PASS'
endef

# $(call eco_lint,SOURCES_FILE,LOG) lints the RTL and the bench as the simulation reads them.
# LOG gets the warnings without folders and line numbers, sorted, so that the release and a
# patched copy can be compared line for line.
define eco_lint
verilator --lint-only --timing -Wno-fatal --top-module fernbird_ctc_tb -f $(1) > $(2).raw 2>&1 \
  || { tail -n 40 $(2).raw; exit 1; }
grep '^%Warning' $(2).raw | sed -E 's|^(%Warning-[A-Za-z0-9_]+): ([^:]*/)?([^/:]+):[0-9]+:[0-9]+:|\1: \3:|' \
  | LC_ALL=C sort > $(2)
endef

# Layout ECO
# The router's options for the route of an ECO's nets: antenna violations are cured with metal
# alone, since a diode or repeater would be a base-layer change. Every session of the ECO's layout
# runs at ECO_PNR_THREADS, because it repeats no layout of the release.
ECO_ROUTE_ARGS := -bridge_antennas
ECO_PNR_THREADS ?= 4

# $(call eco_pnr_script,SCRIPT,LOG)
define eco_pnr_script
$(PNR_EXE) -no_init -threads $(ECO_PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef
