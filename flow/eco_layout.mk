# Metal-only ECO on the release's routed layouts, into build/eco1/LEVEL

ECO_SCRIPTS := $(wildcard flow/eco/*)
ECO_LAYOUT_STAMPS := $(ECO_DIR)/stamps
ECO_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_REPORT = $(PYTHON) scripts/eco_report.py

# $(call eco_layout,DIR,DESIGN,START_DEF,LEFS,LAYERS,PATCH) writes DIR/final from START_DEF with
# the pin changes of PATCH. The scratch session holds every other net as special wiring while it
# routes, and only the changed nets' wiring goes back into the start's DEF.
define eco_layout
rm -rf $(1)/work $(1)/final && mkdir -p $(1)/work $(1)/final
ECO_LEFS='$(4)' ECO_START_DEF=$(abspath $(3)) ECO_PATCH=$(abspath $(6)) ECO_WORK=$(abspath $(1))/work \
  ECO_LAYERS=$(5) ECO_ROUTE_ARGS='$(ECO_ROUTE_ARGS)' \
  $(call eco_pnr_script,$(abspath flow/eco/eco_route.tcl),$(1)/work/route.log)
grep -E 'ECO-00(08|12|13)' $(1)/work/route.log
@if [ -s $(1)/work/route_drc.rpt ]; then echo "FAIL: the route left violations, $(1)/work/route_drc.rpt"; exit 1; fi
$(PYTHON) flow/eco/eco_splice.py --start $(3) --routed $(1)/work/routed.def --nets $(1)/work/changed_nets.txt \
  --out $(1)/work/spliced.def
ECO_LEFS='$(4)' ECO_SPLICED_DEF=$(abspath $(1))/work/spliced.def ECO_FINAL_DIR=$(abspath $(1))/final \
  ECO_DESIGN=$(2) ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_RCX_RULES=$(ECO_RCX_RULES) \
  $(call eco_pnr_script,$(abspath flow/eco/eco_final.tcl),$(1)/work/final.log)
grep -E 'ECO-0021' $(1)/work/final.log
endef

# $(call eco_gds,ORFS,RESULTS,FINAL,DESIGN) streams the final DEF out through the flow's own merge,
# from a results folder of the ECO's, so that the layer map and LEF paths are the release's
define eco_gds
rm -rf $(2) && mkdir -p $(2) $(subst /results/,/logs/,$(2))
cp $(3)/$(4).def $(2)/6_final.def
$(1) do-gds > $(2)/gds.log 2>&1 || { tail -n 40 $(2)/gds.log; exit 1; }
cp $(2)/6_final.gds $(3)/$(4).gds
endef

.PHONY: eco-bank-layout eco-bank-views eco-top-patch eco-top-layout eco-clock-wires-bank eco-clock-wires-top \
  eco-clock-wires-bad-case eco-spare-census-bank eco-spare-census-top eco-spare-census-bad-case

# Bank
ECO_BANK_DIR := $(ECO_DIR)/ctc_bank
ECO_BANK_FINAL := $(ECO_BANK_DIR)/final
ECO_BANK_VIEWS := $(ECO_BANK_DIR)/views
ECO_BANK_RESULTS := $(abspath $(ECO_BANK_DIR))/orfs/results/asap7/ctc_bank/base
# The bank's connections file; the gate-level patch is copied to this default place
ECO_PATCH ?= $(ECO_BANK_DIR)/patch/connections.tsv
ECO_BANK_SETTINGS = $(BANK_LEFS) M2-M6 $(ECO_ROUTE_ARGS) $(ECO_FILL_CELLS) $(ECO_RCX_RULES)

ECO_BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(abspath $(ECO_BANK_DIR))/orfs FLOW_HOME=$(FLOW_HOME) \
  SDC_FILE=$(abspath $(BANK_SDC)) SYNTH_NETLIST_FILES=$(abspath $(BANK_NETLIST)) DONT_USE_CELLS='$(BANK_DONT_USE)' \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_PNR_THREADS)

$(ECO_LAYOUT_STAMPS)/ctc_bank_layout.hash: $(BANK_FINAL_DEF) $(ECO_PATCH) content-stamps
	$(call content_stamp,$@,$(BANK_FINAL_DEF) $(ECO_PATCH) $(ECO_SCRIPTS) scripts/eco_report.py,$(ECO_BANK_SETTINGS))

eco-bank-layout: $(ECO_BANK_FINAL)/ctc_bank.def

$(ECO_BANK_FINAL)/ctc_bank.def: $(ECO_LAYOUT_STAMPS)/ctc_bank_layout.hash
	@echo "patch $(ECO_PATCH)"
	$(call eco_layout,$(ECO_BANK_DIR),ctc_bank,$(BANK_FINAL_DEF),$(BANK_LEFS),M2-M6,$(ECO_PATCH))
	cp $(BANK_FINAL)/ctc_bank.sdc $(ECO_BANK_FINAL)/
	$(call eco_gds,$(ECO_BANK_ORFS),$(ECO_BANK_RESULTS),$(ECO_BANK_FINAL),ctc_bank)
	$(ECO_REPORT) --start $(BANK_FINAL_DEF) --eco $@ --patch $(ECO_PATCH) --report $(ECO_BANK_DIR)/report.txt

# Views, one corner a session as the release's bank-views writes them
$(ECO_LAYOUT_STAMPS)/ctc_bank_views.hash: $(ECO_BANK_FINAL)/ctc_bank.def content-stamps
	$(call content_stamp,$@,$(ECO_BANK_FINAL)/ctc_bank.def constraints/ctc_bank/views.sdc flow/scripts/block_views.tcl,$(BANK_VIEW_CORNERS))

eco-bank-views: $(ECO_BANK_VIEWS)/ctc_bank.lef

$(ECO_BANK_VIEWS)/ctc_bank.lef: $(ECO_LAYOUT_STAMPS)/ctc_bank_views.hash
	rm -rf $(ECO_BANK_VIEWS) && mkdir -p $(ECO_BANK_VIEWS)
	for corner in $(BANK_VIEW_CORNERS); do \
	  case $$corner in slow) libs='$(BANK_VIEW_LIBS_slow)';; typical) libs='$(BANK_VIEW_LIBS_typical)';; \
	    fast) libs='$(BANK_VIEW_LIBS_fast)';; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(abspath $(ECO_BANK_FINAL))/ctc_bank.odb \
	    VIEW_SPEF=$(abspath $(ECO_BANK_FINAL))/ctc_bank.spef VIEW_SDC=$(abspath constraints/ctc_bank/views.sdc) \
	    VIEW_DIR=$(abspath $(ECO_BANK_VIEWS)) VIEW_DESIGN=ctc_bank \
	    $(call eco_pnr_script,$(abspath flow/scripts/block_views.tcl),$(abspath $(ECO_BANK_VIEWS))/$$corner.log) || exit 1; \
	  cp $(ECO_BANK_FINAL)/ctc_bank.spef $(ECO_BANK_VIEWS)/ctc_bank_$$corner.spef; \
	done
	cp $(ECO_BANK_FINAL)/ctc_bank.v $(ECO_BANK_FINAL)/ctc_bank.gds $(ECO_BANK_VIEWS)/
	$(PYTHON) flow/eco/eco_abstract.py $(BANK_VIEWS)/ctc_bank.lef $@

# Tops, the one that NUM_BANKS selects
# The top's route reads the abstract of the release's bank, which the bank's ECO leaves as it was,
# and its GDS takes in the bank's ECO GDS.
ECO_TOP_DIR := $(ECO_DIR)/$(TOP_LEVEL)
ECO_TOP_FINAL := $(ECO_TOP_DIR)/final
ECO_TOP_RESULTS := $(abspath $(ECO_TOP_DIR))/orfs/results/asap7/fernbird_ctc/$(TOP_VARIANT)
# A top's connections file, by default the metal revision's of eco-top-patch
ECO_TOP_PATCH ?= $(ECO_TOP_DIR)/patch/connections.tsv
ECO_TOP_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_BANK_LEF))
ECO_TOP_SETTINGS = NUM_BANKS=$(NUM_BANKS) M2-M7 $(ECO_ROUTE_ARGS) $(ECO_FILL_CELLS) $(ECO_RCX_RULES)
ECO_TOP_MERGE_GDS := $(ECO_TOP_DIR)/bank/ctc_bank_merge.gds
ECO_REVISION_BIT := 0

ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(abspath $(ECO_TOP_DIR))/orfs FLOW_HOME=$(FLOW_HOME) \
  NUM_BANKS=$(NUM_BANKS) TOP_FLOW_DIR=$(TOP_FLOW_DIR) \
  TOP_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_BANK_LEF=$(abspath $(TOP_BANK_LEF)) TOP_BANK_LIB=$(abspath $(TOP_BANK_LIB)) \
  TOP_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) TOP_BANK_MERGE_GDS=$(abspath $(ECO_TOP_MERGE_GDS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_PNR_THREADS)

# The metal revision, REVISION bit 0 from its tie-low cell to the tie-high beside it
eco-top-patch: $(ECO_TOP_DIR)/patch/connections.tsv

$(ECO_TOP_DIR)/patch/connections.tsv: $(TOP_FINAL)/fernbird_ctc.def flow/eco/eco_revision.tcl
	mkdir -p $(dir $@)
	ECO_START_DB=$(abspath $(TOP_FINAL))/fernbird_ctc.odb ECO_REVISION_BIT=$(ECO_REVISION_BIT) \
	  ECO_REVISION_NET=eco1_revision_$(ECO_REVISION_BIT) ECO_PATCH=$(abspath $@) \
	  $(call eco_pnr_script,$(abspath flow/eco/eco_revision.tcl),$(dir $@)revision.log)
	grep 'ECO-0035' $(dir $@)revision.log
	cat $@

$(ECO_LAYOUT_STAMPS)/$(TOP_LEVEL)_layout.hash: $(TOP_FINAL)/fernbird_ctc.def $(ECO_TOP_PATCH) content-stamps
	$(call content_stamp,$@,$(TOP_FINAL)/fernbird_ctc.def $(ECO_TOP_PATCH) $(TOP_BANK_LEF) $(ECO_SCRIPTS) scripts/eco_report.py,$(ECO_TOP_SETTINGS))

$(ECO_TOP_MERGE_GDS): $(ECO_BANK_VIEWS)/ctc_bank.lef flow/fernbird_ctc/bank_gds.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/fernbird_ctc/bank_gds.py --bank $(ECO_BANK_VIEWS)/ctc_bank.gds --cell ctc_bank --kit $(TOP_KIT_GDS) --out $@

eco-top-layout: $(ECO_TOP_FINAL)/fernbird_ctc.def

$(ECO_TOP_FINAL)/fernbird_ctc.def: $(ECO_LAYOUT_STAMPS)/$(TOP_LEVEL)_layout.hash $(ECO_TOP_MERGE_GDS)
	@echo "patch $(ECO_TOP_PATCH)"
	$(PYTHON) flow/eco/eco_abstract.py $(TOP_BANK_LEF) $(ECO_BANK_VIEWS)/ctc_bank.lef
	$(call eco_layout,$(ECO_TOP_DIR),fernbird_ctc,$(TOP_FINAL)/fernbird_ctc.def,$(ECO_TOP_LEFS),M2-M7,$(ECO_TOP_PATCH))
	cp $(TOP_FINAL)/fernbird_ctc.sdc $(TOP_FINAL)/bump_sources.toml $(ECO_TOP_FINAL)/
	$(call eco_gds,$(ECO_TOP_ORFS),$(ECO_TOP_RESULTS),$(ECO_TOP_FINAL),fernbird_ctc)
	$(ECO_REPORT) --start $(TOP_FINAL)/fernbird_ctc.def --eco $@ --patch $(ECO_TOP_PATCH) --report $(ECO_TOP_DIR)/report.txt

# Own checks on an ECO's layout
# The clock nets keep every wire of the start, and at least half of each kind of spare stays free
# for the next change. The layouts are no prerequisites, so that a check never starts the stage.
ECO_SPARE_FREE := 50
ECO_CLOCK_WIRES = $(PYTHON) scripts/check_clock_wires.py

eco-clock-wires-bank:
	$(ECO_CLOCK_WIRES) --start $(BANK_FINAL_DEF) --eco $(ECO_BANK_FINAL)/ctc_bank.def --level ctc_bank_eco1

eco-clock-wires-top:
	$(ECO_CLOCK_WIRES) --start $(TOP_FINAL)/fernbird_ctc.def --eco $(ECO_TOP_FINAL)/fernbird_ctc.def --level $(TOP_LEVEL)_eco1

# The release's bank with one M4 wire of a clock net moved by a track must fail
eco-clock-wires-bad-case:
	mkdir -p $(ECO_DIR)/bad_cases
	$(PYTHON) tests/cases/eco_clock_moved/make_bad.py $(BANK_FINAL_DEF) > $(ECO_DIR)/bad_cases/clock_moved.def
	! $(ECO_CLOCK_WIRES) --start $(BANK_FINAL_DEF) --eco $(ECO_DIR)/bad_cases/clock_moved.def --level ctc_bank \
	  > $(ECO_DIR)/bad_cases/clock_moved.log
	cat $(ECO_DIR)/bad_cases/clock_moved.log
	grep -q '^FAIL ctc_bank clock_wires: 1 faults' $(ECO_DIR)/bad_cases/clock_moved.log
	@echo "PASS: the clock-wire check fails on a moved clock wire"

eco-spare-census-bank:
	mkdir -p $(SPARE_DIR)
	$(SPARE_CENSUS) --def $(ECO_BANK_FINAL)/ctc_bank.def --level ctc_bank_eco1 $(BANK_SPARE_LIMITS) \
	  --free $(ECO_SPARE_FREE) --report $(SPARE_DIR)/ctc_bank_eco1.tsv

eco-spare-census-top:
	mkdir -p $(SPARE_DIR)
	$(SPARE_CENSUS) --def $(ECO_TOP_FINAL)/fernbird_ctc.def --level $(TOP_LEVEL)_eco1 $(TOP_SPARE_LIMITS) \
	  --free $(ECO_SPARE_FREE) --report $(SPARE_DIR)/$(TOP_LEVEL)_eco1.tsv

# The release's bank with three of every five XOR spares in use must fail on their free share
eco-spare-census-bad-case:
	mkdir -p $(SPARE_DIR)
	$(PYTHON) tests/cases/spares_used/make_bad.py $(BANK_FINAL_DEF) > $(SPARE_DIR)/used.def
	! $(SPARE_CENSUS) --def $(SPARE_DIR)/used.def --level ctc_bank $(BANK_SPARE_LIMITS) --free $(ECO_SPARE_FREE) \
	  > $(SPARE_DIR)/used.log
	grep '^FAIL' $(SPARE_DIR)/used.log
	grep -q '^FAIL ctc_bank free_xor2: 40 of 100' $(SPARE_DIR)/used.log
	@echo "PASS: the census fails with more than half of the XOR spares in use"

# Synthesis of the patched top, which equivalence compares with the ECO's layout
# The recipe is top-synth's on the patched copy's sources, at the ECO's thread count.
ECO_TOP_SYNTH_DIR := $(ECO_TOP_DIR)/synth
ECO_TOP_SYNTH_NETLIST := $(ECO_TOP_SYNTH_DIR)/fernbird_ctc.v
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-top-synth
eco-top-synth: $(ECO_TOP_SYNTH_NETLIST)

$(ECO_LAYOUT_STAMPS)/$(TOP_LEVEL)_synth.hash: $(ECO_SOURCE_DONE) $(TOP_SYNTH_DIR)/banks.svh content-stamps
	$(call content_stamp,$@,$(TOP_SYNTH_DIR)/banks.svh $(ECO_TOP_RTL) $(TOP_SDC) $(TOP_BANK_LIB) tools/synth.tcl tools/tools.mk,$(TOP_LIBS) $(TOP_SYNTH_DONT_USE))

$(ECO_TOP_SYNTH_NETLIST): SYNTH_THREADS = $(ECO_SYNTH_THREADS)
$(ECO_TOP_SYNTH_NETLIST): $(ECO_LAYOUT_STAMPS)/$(TOP_LEVEL)_synth.hash
	@! grep -n '`include' $(ECO_TOP_RTL) || { echo "FAIL: a patched top source includes a file"; exit 1; }
	$(call synthesize,fernbird_ctc,$(TOP_SYNTH_DIR)/banks.svh $(ECO_TOP_RTL),$(TOP_SDC),$(TOP_LIBS) $(abspath $(TOP_BANK_LIB)),$(TOP_SYNTH_DONT_USE),$(ECO_TOP_SYNTH_DIR))
	grep -E '^(cells|registers|area)' $(ECO_TOP_SYNTH_DIR)/results.txt

# Pictures of the changed nets at each level, before (light blue) and after (by layer)
ECO_PICTURE = $(PYTHON_EXE) scripts/eco_picture.py
ECO_PICTURE_CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: eco-pictures
eco-pictures:
	$(ECO_PICTURE) --start $(BANK_FINAL_DEF) --eco $(ECO_BANK_FINAL)/ctc_bank.def \
	  --nets $(ECO_BANK_DIR)/work/changed_nets.txt --png $(ECO_BANK_DIR)/patch.png --margin 1.5 \
	  --lef $(ECO_PICTURE_CELL_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef
	for level in $(call top_level,$(TOP_PACKAGE_BANKS)) $(DERIVATIVE_LEVEL); do \
	  $(ECO_PICTURE) --start $(BUILD)/$$level/final/fernbird_ctc.def --eco $(ECO_DIR)/$$level/final/fernbird_ctc.def \
	    --nets $(ECO_DIR)/$$level/work/changed_nets.txt --png $(ECO_DIR)/$$level/patch.png --margin 3 \
	    --lef $(ECO_PICTURE_CELL_LEFS) $(BANK_VIEWS)/ctc_bank.lef || exit 1; \
	done

# GDS against the release's, cell by cell: only metal, vias and their via cells may change
ECO_GDS_LAYERS = $(PYTHON_EXE) scripts/check_gds_layers.py

.PHONY: eco-gds-layers-bank eco-gds-layers-top eco-gds-layers-bad-case
eco-gds-layers-bank:
	$(ECO_GDS_LAYERS) --start $(BANK_FINAL_GDS) --eco $(ECO_BANK_FINAL)/ctc_bank.gds --level ctc_bank_eco1

eco-gds-layers-top:
	$(ECO_GDS_LAYERS) --start $(TOP_FINAL)/fernbird_ctc.gds --eco $(ECO_TOP_FINAL)/fernbird_ctc.gds --level $(TOP_LEVEL)_eco1

# The release's bank with a gate shape added and an inverter moved by a site must fail
eco-gds-layers-bad-case:
	mkdir -p $(ECO_DIR)/bad_cases
	$(PYTHON_EXE) tests/cases/eco_gds_base_changed/make_bad.py $(BANK_FINAL_GDS) $(ECO_DIR)/bad_cases/base_changed.gds
	! $(ECO_GDS_LAYERS) --start $(BANK_FINAL_GDS) --eco $(ECO_DIR)/bad_cases/base_changed.gds --level ctc_bank \
	  > $(ECO_DIR)/bad_cases/base_changed.log
	cat $(ECO_DIR)/bad_cases/base_changed.log
	grep -q '^FAIL ctc_bank base_layers: differ: 7/0' $(ECO_DIR)/bad_cases/base_changed.log
	grep -q '^FAIL ctc_bank instances' $(ECO_DIR)/bad_cases/base_changed.log
	@echo "PASS: the GDS layer check fails on a base-layer change"

# Bad cases of the stage's own report and of the abstract comparison
.PHONY: eco-report-bad-case eco-abstract-bad-case

# The release's bank with a cell moved by a site and a signal wire by a track, against a patch that
# it does not hold, must fail on the cells, the held nets and the rows
eco-report-bad-case:
	mkdir -p $(ECO_DIR)/bad_cases
	$(PYTHON) tests/cases/eco_report_bad/make_bad.py $(BANK_FINAL_DEF) > $(ECO_DIR)/bad_cases/report_bad.def
	! $(ECO_REPORT) --start $(BANK_FINAL_DEF) --eco $(ECO_DIR)/bad_cases/report_bad.def \
	  --patch tests/cases/eco_bank_chain.tsv --report $(ECO_DIR)/bad_cases/report_bad.txt > $(ECO_DIR)/bad_cases/report_bad.log
	grep '^FAIL' $(ECO_DIR)/bad_cases/report_bad.log
	for rule in cells held_nets patch_rows; do \
	  grep -q "^FAIL $$rule:" $(ECO_DIR)/bad_cases/report_bad.log || { echo "Rule $$rule did not fail."; exit 1; }; \
	done
	@echo "PASS: the ECO report fails on a moved cell, a moved held wire and rows that are not in the layout"

# The release's abstract with one pin shape moved must fail
eco-abstract-bad-case:
	mkdir -p $(ECO_DIR)/bad_cases
	$(PYTHON) tests/cases/eco_abstract_moved/make_bad.py $(BANK_VIEWS)/ctc_bank.lef > $(ECO_DIR)/bad_cases/abstract_moved.lef
	! $(PYTHON) flow/eco/eco_abstract.py $(BANK_VIEWS)/ctc_bank.lef $(ECO_DIR)/bad_cases/abstract_moved.lef \
	  > $(ECO_DIR)/bad_cases/abstract_moved.log
	cat $(ECO_DIR)/bad_cases/abstract_moved.log
	grep -q '^FAIL abstract: .* pins age_done' $(ECO_DIR)/bad_cases/abstract_moved.log
	@echo "PASS: the abstract comparison fails on a moved pin shape"

# The stage with no rows must give the release's DEF, and its netlist up to the order of lines
.PHONY: eco-bank-noop
eco-bank-noop:
	$(call eco_layout,$(ECO_DIR)/noop,ctc_bank,$(BANK_FINAL_DEF),$(BANK_LEFS),M2-M6,tests/cases/eco_empty.tsv)
	grep -v '^# generated-by' $(BANK_FINAL_DEF) | cmp - $(ECO_DIR)/noop/final/ctc_bank.def
	cmp <(grep -v '^// generated-by' $(BANK_FINAL)/ctc_bank.v | LC_ALL=C sort) \
	  <(grep -v '^// generated-by' $(ECO_DIR)/noop/final/ctc_bank.v | LC_ALL=C sort)
	@echo "PASS: the stage with no rows gives the release's DEF and netlist"

# The ECO top's configuration holds a copy of the base's feed points, which must match the grid
.PHONY: eco-bump-sources-top
eco-bump-sources-top:
	$(PYTHON) scripts/check_bump_sources.py --config signoff/$(TOP_LEVEL)_eco1.toml --bumps $(ECO_TOP_FINAL)/bump_sources.toml

# Every own check of the ECO levels, and their bad cases
.PHONY: eco-checks eco-bad-cases
eco-checks:
	$(MAKE) --no-print-directory eco-clock-wires-bank eco-spare-census-bank eco-gds-layers-bank
	for banks in $(TOP_PACKAGE_BANKS) $(DERIVATIVE_BANKS); do \
	  $(MAKE) --no-print-directory NUM_BANKS=$$banks eco-clock-wires-top eco-spare-census-top eco-gds-layers-top \
	    eco-bump-sources-top || exit 1; \
	done

eco-bad-cases: eco-clock-wires-bad-case eco-spare-census-bad-case eco-gds-layers-bad-case eco-report-bad-case \
  eco-abstract-bad-case

# Release 1.2.1: eco1 in metal alone at every level
# make signoff of all six levels would not end within a working day, so the ECO levels have a
# run of their own. It lays release 1.2 out again from the sources, as make signoff does, makes
# eco1 on those routed databases and signs off the three ECO levels, each to its default folder,
# then runs the own checks on the ECO layouts. Its summary and step logs are kept apart from make
# signoff's.
ECO_LEVELS := ctc_bank_eco1 fernbird_ctc_eco1 $(DERIVATIVE_LEVEL)_eco1
SIGNOFF_ECO_BANK_RUN := build/signoff/ctc_bank_eco1
SIGNOFF_ECO_HIER = HIER_DIR=$(SIGNOFF_DIR)/hier_eco1 HIER_BANK=$(SIGNOFF_ECO_BANK_RUN)
SIGNOFF_ECO_CHECKS_DIR = $(SIGNOFF_DIR)/checks_eco1
SIGNOFF_ECO_BANK_NETLIST := $(BUILD)/eco1/ctc_bank/final/ctc_bank.v
eco_top_netlists = $(BUILD)/eco1/$(call top_level,$(1))/final/fernbird_ctc.v $(SIGNOFF_ECO_BANK_NETLIST)

# $(call eco_top_checks,BANKS,TAG) runs the own checks of one ECO top on its final netlist and run
define eco_top_checks
$(call signoff_step,flat-timing-eco1$(2),eco1-signoff-$(call top_level,$(1))_eco1,exit,$(SIGNOFF_MAKE) NUM_BANKS=$(1) flat-timing $(SIGNOFF_ECO_HIER) HIER_TOP=build/signoff/$(call top_level,$(1))_eco1,flat_timing_eco1$(2))
$(call signoff_step,hier-clock-eco1$(2),eco1-signoff-$(call top_level,$(1))_eco1,exit,$(SIGNOFF_MAKE) NUM_BANKS=$(1) hier-clock $(SIGNOFF_ECO_HIER) HIER_TOP=build/signoff/$(call top_level,$(1))_eco1,hier_clock_eco1$(2))
$(call signoff_step,ir-flat-eco1$(2),eco1-signoff-$(call top_level,$(1))_eco1,exit,$(SIGNOFF_MAKE) NUM_BANKS=$(1) ir-flat $(SIGNOFF_ECO_HIER) HIER_TOP=build/signoff/$(call top_level,$(1))_eco1,ir_flat_eco1$(2))
$(call signoff_step,xcheck-netlist-eco1$(2),eco1-top-layout$(2),exit,$(SIGNOFF_MAKE) xcheck-netlist NETLIST='$(call eco_top_netlists,$(1))' CHECKS_DIR=$(SIGNOFF_ECO_CHECKS_DIR)/xcheck$(2),xcheck_eco1$(2))
$(call signoff_step,scan-shift-eco1$(2),eco1-top-layout$(2),exit,$(SIGNOFF_MAKE) NUM_BANKS=$(1) scan-shift NETLIST='$(call eco_top_netlists,$(1))' CHECKS_DIR=$(SIGNOFF_ECO_CHECKS_DIR)/scan$(2),scan_shift_eco1$(2))
$(call signoff_step,march-netlist-eco1$(2),eco1-top-layout$(2),exit,$(SIGNOFF_MAKE) NUM_BANKS=$(1) march-netlist NETLIST='$(call eco_top_netlists,$(1))' CHECKS_DIR=$(SIGNOFF_ECO_CHECKS_DIR)/march$(2),march_netlist_eco1$(2))
endef

signoff-eco: SIGNOFF_SUMMARY = $(SIGNOFF_DIR)/summary_eco1.txt
signoff-eco: SIGNOFF_STEPS = $(SIGNOFF_DIR)/steps_eco1
signoff-eco:
	$(signoff_start)
	$(call signoff_step,bank-final,,exit,$(SIGNOFF_MAKE) bank-final)
	$(call signoff_step,bank-views,bank-final,exit,$(SIGNOFF_MAKE) bank-views)
	$(call signoff_step_pair,top-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) top-final,,$(DERIVATIVE_TAG)-final,bank-views,exit,$(SIGNOFF_LAYOUT_MAKE) NUM_BANKS=$(DERIVATIVE_BANKS) top-final,)
	$(call signoff_step,eco1-bank-layout,bank-views,exit,$(SIGNOFF_MAKE) eco-bank-synth eco-bank-layout eco-bank-views)
	$(call signoff_step,eco1-bank-patch-proof,eco1-bank-layout,exit,$(SIGNOFF_MAKE) eco-bank-patch-proof,eco_bank_patch_proof)
	$(call signoff_step_pair,eco1-top-layout,top-final eco1-bank-layout,exit,$(SIGNOFF_LAYOUT_MAKE) eco-top-synth eco-top-patch eco-top-layout,,eco1-top-layout-$(DERIVATIVE_TAG),$(DERIVATIVE_TAG)-final eco1-bank-layout,exit,$(SIGNOFF_LAYOUT_MAKE) NUM_BANKS=$(DERIVATIVE_BANKS) eco-top-synth eco-top-patch eco-top-layout,)
	$(call signoff_step,eco1-signoff-ctc_bank_eco1,eco1-bank-layout,verdict,$(SIGNOFF_RUN) signoff/ctc_bank_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(call signoff_step,eco1-signoff-fernbird_ctc_eco1,eco1-top-layout,verdict,$(SIGNOFF_RUN) signoff/fernbird_ctc_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(call signoff_step,eco1-signoff-$(DERIVATIVE_LEVEL)_eco1,eco1-top-layout-$(DERIVATIVE_TAG),verdict,$(SIGNOFF_RUN) signoff/$(DERIVATIVE_LEVEL)_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))
	$(call signoff_step,eco1-checks,eco1-top-layout eco1-top-layout-$(DERIVATIVE_TAG),exit,$(SIGNOFF_MAKE) eco-checks,eco_checks)
	$(call eco_top_checks,$(TOP_PACKAGE_BANKS),)
	$(call eco_top_checks,$(DERIVATIVE_BANKS),-$(DERIVATIVE_TAG))
	$(signoff_end)

.PHONY: signoff-eco
