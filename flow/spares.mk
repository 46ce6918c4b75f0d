# Spare-cell census of each level, and the bad case on which it must fail
# The limits are the specification's spare plan (doc/spec.rst, "Spare cells"). A level's census
# reads its final layout once there is one, and its detailed placement before that.

SPARE_KINDS := inv,buf,hb1,nand2,nor2,xor2,xnor2,aoi21,oai21,aoi22,oai22,sdfh
SPARE_CENSUS = $(PYTHON) scripts/check_spares.py --kinds $(SPARE_KINDS)
SPARE_FREE ?= 100
BANK_SPARE_LIMITS := --share 1.5,3.0 --reach 40 --compare-reach 60 \
  --stages u_inq.,u_sched.,u_pipe.c1_,u_pipe.result_,u_out.
TOP_SPARE_LIMITS := --share 0.7,1.5 --reach 64 --compare-reach 100 \
  --stages u_front0.,u_front1.,u_req_xbar.,u_rsp_xbar.,u_ft_link.,u_regs.,u_ring.,u_ager.,u_mbist.
SPARE_DIR = $(BUILD)/checks/spares

BANK_SPARE_DEF ?= $(firstword $(wildcard $(BANK_FINAL_DEF)) $(BANK_DETAILED_DEF))
TOP_SPARE_DEF ?= $(firstword $(wildcard $(TOP_FINAL)/fernbird_ctc.def) $(TOP_RESULTS)/3_5_place_dp.def)

.PHONY: spare-census-bank spare-census-top spare-census-bad-case

spare-census-bank:
	mkdir -p $(SPARE_DIR)
	$(SPARE_CENSUS) --def $(BANK_SPARE_DEF) --level ctc_bank $(BANK_SPARE_LIMITS) --free $(SPARE_FREE) \
	  --report $(SPARE_DIR)/ctc_bank.tsv

# NUM_BANKS selects the top
spare-census-top:
	mkdir -p $(SPARE_DIR)
	$(SPARE_CENSUS) --def $(TOP_SPARE_DEF) --level $(TOP_LEVEL) $(TOP_SPARE_LIMITS) --free $(SPARE_FREE) \
	  --report $(SPARE_DIR)/$(TOP_LEVEL).tsv

# The bank's layout without its west XOR and XNOR spares must fail on their reach and the compare
spare-census-bad-case:
	mkdir -p $(SPARE_DIR)
	$(PYTHON) tests/cases/spares_dropped/make_bad.py $(BANK_SPARE_DEF) > $(SPARE_DIR)/dropped.def
	! $(SPARE_CENSUS) --def $(SPARE_DIR)/dropped.def --level ctc_bank $(BANK_SPARE_LIMITS) > $(SPARE_DIR)/dropped.log
	grep -q '^FAIL ctc_bank reach_xor2' $(SPARE_DIR)/dropped.log
	grep -q '^FAIL ctc_bank compare_' $(SPARE_DIR)/dropped.log
	@echo "PASS: the census fails without the west XOR and XNOR spares"

# IR feed points of a top's sign-off configuration against its floorplan's bumps
.PHONY: bump-sources bump-sources-bad-case

bump-sources:
	$(PYTHON) scripts/check_bump_sources.py --config signoff/$(TOP_LEVEL).toml --bumps $(TOP_RESULTS)/bump_sources.toml

bump-sources-bad-case:
	mkdir -p $(SPARE_DIR)
	$(PYTHON) tests/cases/bump_sources_moved/make_bad.py signoff/fernbird_ctc.toml > $(SPARE_DIR)/bump_sources_moved.toml
	! $(PYTHON) scripts/check_bump_sources.py --config signoff/fernbird_ctc.toml \
	  --bumps $(SPARE_DIR)/bump_sources_moved.toml > $(SPARE_DIR)/bump_sources_moved.log
	grep -q '^FAIL bump_sources VSS' $(SPARE_DIR)/bump_sources_moved.log
	@echo "PASS: the comparison fails on a moved feed point"

# Pictures of the spare clusters (red) and the top's revision ties (blue) of every level's final
# layout, drawn from the DEFs
SPARE_PICTURE_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_PICTURE = $(PYTHON) scripts/spare_picture.py

.PHONY: spare-pictures

spare-pictures:
	mkdir -p $(SPARE_DIR)
	$(SPARE_PICTURE) --def $(BANK_FINAL_DEF) --png $(SPARE_DIR)/ctc_bank_spares.png \
	  --lef $(SPARE_PICTURE_CELL_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef
	$(SPARE_PICTURE) --def $(BUILD)/fernbird_ctc/final/fernbird_ctc.def --png $(SPARE_DIR)/fernbird_ctc_spares.png \
	  --lef $(SPARE_PICTURE_CELL_LEFS) $(BANK_VIEWS)/ctc_bank.lef
	$(SPARE_PICTURE) --def $(DERIVATIVE_FINAL)/fernbird_ctc.def --png $(SPARE_DIR)/fernbird_ctc8_spares.png \
	  --lef $(SPARE_PICTURE_CELL_LEFS) $(BANK_VIEWS)/ctc_bank.lef
