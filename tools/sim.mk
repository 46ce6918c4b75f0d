# Testbench runs outside sign-off
#
#   make sim TEST=collide SEED=5        one run in Poppy, four-state
#   make sim TEST=mbist PLUSARGS='+sram_fault=g_bank[0].u_bank.g_way[1].u_key +fault_macro=1'
#   make bench                          every run of the bench, built with Verilator as sign-off builds it
#   make bench-one TEST=aging SEED=6    one run of that build
#   make throughput                     the workload and the new flows that expire at 6, 7 and 8 banks,
#                                       and the expiry sweep at 6

FLOW_HOME ?= /opt/orfs/flow
SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= 2
SIM_BUILD_THREADS ?= 4
TEST ?= latency
SEED ?= 1
PERIOD_NS ?= 1.0
PLUSARGS ?=

SIM_RTL := rtl/ctc_pkg.sv $(filter-out rtl/ctc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
# The clock-gate and revision wrappers instantiate the kit's ICG and tie cells, whose models lie
# in the flow's platform
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_BENCH := tb/ctc_ref_pkg.sv tb/ctc_tb_flow_pkg.sv tb/ctc_tb_keys_pkg.sv tb/ctc_tb_score_pkg.sv \
             tb/ctc_tb_macro_watch.sv tb/fernbird_ctc_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_ALL := $(SIM_SOURCES) $(SIM_CELLS)

# The bench's runs, one word each (':' stands for the space between plusargs). The ring reset run
# goes twice: from the simulator's power-up state of zeros, and from all ones in every register,
# memory and bench variable (+verilator+rand+reset+1), so that a register that the resets leave at
# its power-up value shows at the ports.
SIM_RUNS := test=latency \
            test=workload:seed=1 \
            test=random:seed=2 \
            test=random:seed=3 \
            test=backpressure:seed=4 \
            test=collide:seed=5 \
            test=aging:seed=6 \
            test=core_reset:seed=7 \
            test=ring_reset:seed=8 \
            test=ring_reset:seed=8:verilator+rand+reset+1 \
            test=sweep:seed=1 \
            test=newflow_expire:seed=1 \
            test=mbist:macro_watch \
            test=mbist:sram_fault=g_bank[2].u_bank.g_way[1].u_state_a:fault_macro=15:macro_watch \
            test=mbist:sram_fault=g_bank[4].u_bank.g_way[0].u_state_b:fault_macro=28:macro_watch

.PHONY: sim bench bench-one bench-build throughput

$(SIM_DIR)/sources.f: $(SIM_SOURCES) | $(SIM_DIR)/.
	printf '%s\n' $(abspath $(SIM_SOURCES)) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@

$(SIM_DIR)/.:
	mkdir -p $@

sim: $(SIM_DIR)/sources.f
	poppy sim -f $(SIM_DIR)/sources.f --top fernbird_ctc_tb --threads $(SIM_THREADS) \
	  --build-threads $(SIM_BUILD_THREADS) --cache $(SIM_DIR)/poppy --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) 2>&1 | tee $(SIM_DIR)/poppy_$(TEST)_$(SEED).log
	tail -n 1 $(SIM_DIR)/poppy_$(TEST)_$(SEED).log | grep -qx 'BENCH PASS'

# $(call bench_build,DIR,SOURCES,CELLS,OPTIONS) builds the bench as DIR/fernbird_ctc_tb, with its
# log beside DIR
bench_build = verilator --binary --timing -j $(SIM_BUILD_THREADS) -Wno-fatal --top-module fernbird_ctc_tb $(4) \
  --Mdir $(1) -o fernbird_ctc_tb $(2) $(addprefix -v ,$(3)) > $(1).log 2>&1 \
  || { tail -n 40 $(1).log; exit 1; }

# $(call bench_define,NAME=VALUE) is the build option that sets a define
bench_define = +define+$(1)

# $(call bench_run,BINARY,PLUSARGS,LOG) runs that build once. The first $error stops a Verilator
# run, so the error limit is raised to see more than one.
bench_run = $(1) $(2) +verilator+error+limit+50 +period_ns=$(PERIOD_NS) > $(3) 2>&1

# $(call bench_runs,BINARY,RUNS,DIR) runs each of RUNS into DIR/run_*.log, with each run's last
# line and seconds in DIR/bench.txt
define bench_runs
rm -f $(3)/bench.txt; \
for run in $(2); do \
  args="+$$(echo "$$run" | sed 's/:/ +/g')"; \
  log=$(3)/run_$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
  start=$$(date +%s.%N); \
  $(call bench_run,$(1),$$args,$$log); \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
  printf '%-70s %-12s %6s s\n' "$$args" "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" $$seconds \
    | tee -a $(3)/bench.txt; \
done; \
awk '{ total += $$(NF - 1) } END { printf "%d runs, %.1f s\n", NR, total }' $(3)/bench.txt
endef

$(SIM_DIR)/verilator/fernbird_ctc_tb: $(SIM_SOURCES) | $(SIM_DIR)/.
	$(call bench_build,$(SIM_DIR)/verilator,$(SIM_SOURCES),$(SIM_CELLS),)

bench-build: $(SIM_DIR)/verilator/fernbird_ctc_tb

bench: bench-build
	@$(call bench_runs,$(SIM_DIR)/verilator/fernbird_ctc_tb,$(SIM_RUNS),$(SIM_DIR))
	@! grep -v 'BENCH PASS' $(SIM_DIR)/bench.txt > /dev/null

bench-one: bench-build
	$(SIM_DIR)/verilator/fernbird_ctc_tb +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +verilator+error+limit+50 \
	  +period_ns=$(PERIOD_NS)

# Throughput at other bank counts. Each count is its own build, with NUM_BANKS set through the
# define that ctc_pkg reads.
THROUGHPUT_BANKS := 6 7 8

$(SIM_DIR)/banks_%/fernbird_ctc_tb: $(SIM_SOURCES) | $(SIM_DIR)/.
	$(call bench_build,$(SIM_DIR)/banks_$*,$(SIM_SOURCES),$(SIM_CELLS),+define+CTC_NUM_BANKS=$*)

throughput: $(foreach n,$(THROUGHPUT_BANKS),$(SIM_DIR)/banks_$(n)/fernbird_ctc_tb)
	@rm -f $(SIM_DIR)/throughput.txt
	@for n in $(THROUGHPUT_BANKS); do \
	  $(SIM_DIR)/banks_$$n/fernbird_ctc_tb +test=workload +seed=1 +period_ns=$(PERIOD_NS) > $(SIM_DIR)/workload_$$n.log 2>&1; \
	  grep -E '^FIGURE (lookups|slot)' $(SIM_DIR)/workload_$$n.log | sed "s/^/$$n banks, workload: /" | tee -a $(SIM_DIR)/throughput.txt; \
	  grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/workload_$$n.log | tail -n 1 | sed "s/^/$$n banks, workload: /" | tee -a $(SIM_DIR)/throughput.txt; \
	  $(SIM_DIR)/banks_$$n/fernbird_ctc_tb +test=newflow_expire +seed=1 +period_ns=$(PERIOD_NS) > $(SIM_DIR)/newflow_expire_$$n.log 2>&1; \
	  grep -E '^FIGURE newflow_expire_(lookups|slot)' $(SIM_DIR)/newflow_expire_$$n.log | sed "s/^/$$n banks, new flows that expire: /" | tee -a $(SIM_DIR)/throughput.txt; \
	  grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/newflow_expire_$$n.log | tail -n 1 | sed "s/^/$$n banks, new flows that expire: /" | tee -a $(SIM_DIR)/throughput.txt; \
	done
	@$(SIM_DIR)/banks_6/fernbird_ctc_tb +test=sweep +seed=1 +period_ns=$(PERIOD_NS) > $(SIM_DIR)/sweep_6.log 2>&1; \
	  grep -E '^(FIGURE sweep|window)' $(SIM_DIR)/sweep_6.log | sed 's/^/6 banks, expiry sweep: /' | tee -a $(SIM_DIR)/throughput.txt; \
	  grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/sweep_6.log | tail -n 1 | sed 's/^/6 banks, expiry sweep: /' | tee -a $(SIM_DIR)/throughput.txt
	@test $$(grep -c 'BENCH PASS$$' $(SIM_DIR)/throughput.txt) -eq $(words $(THROUGHPUT_BANKS) $(THROUGHPUT_BANKS) sweep)

# Power-virus activity
# $(call virus_sim,SOURCES,CACHE,OPTIONS) runs the workload on the sources listed in SOURCES.
# $(call virus_activity_options,FILE,FROM_PS,TO_PS,STATUS) makes that run write the design's
# switching activity from FROM_PS as SAIF and stop at TO_PS. A run stopped by its time limit
# exits with VIRUS_STOP_EXIT, and its status file ends with 'timeout TO_PS'.
VIRUS_THREADS ?= 2
VIRUS_NETLIST_OPTIONS := -nospecify
VIRUS_STOP_EXIT := 1
virus_sim = poppy sim -f $(1) --top fernbird_ctc_tb --cache $(2) --threads $(VIRUS_THREADS) \
  --build-threads $(VIRUS_THREADS) --seed 1 +test=workload +seed=1 +period_ns=$(PERIOD_NS) $(3)
virus_activity_options = --activity $(1) --activity-scope fernbird_ctc_tb.dut --activity-from $(2) \
  -timeout $(3) --status $(4) --status-ended
