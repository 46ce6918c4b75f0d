# Equivalence of an ECO's gate-level patch, for the targets in eco/eco.mk
# The proofs have no reset let-off, so each power-up of the patched netlist must act as one of
# the golden's. A real difference (the release's netlist against the patched RTL) still got no
# answer in these jobs: with rst_n held for the first ticks the budget of 600 s ran out, and
# without it no relation between the registers was found (exit 2 both times), because the bank's
# state lines change only deep in a run. Differences are shown instead by comparing two netlists
# of the same layout register by register, from any state.

# $(call eco_pnr_script,SCRIPT,LOG) runs a Tcl script in the router at ECO_PNR_THREADS. The
# layout's content stamps read PNR_THREADS, so a report on the final database that changed it
# would rebuild the bank at another thread count.
ECO_PNR_THREADS ?= 4

define eco_pnr_script
$(PNR_EXE) -no_init -threads $(ECO_PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# $(call netlist_equivalence_job,TOP,GOLDEN,NETLIST,LIBRARIES,GOLDEN_STAGES,NETLIST_STAGES,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,DIR)
# The golden is a synthesized netlist, so it needs no reference from gatesyn ref. Each
# synthesis's stages guide the search on its own side.
define netlist_equivalence_job
rm -rf $(10)/in && mkdir -p $(10)/in
$(TOOLS_DIR)/eqcheck/drop_outputs.sh '$(7)' < $(2) > $(10)/in/golden.v
$(TOOLS_DIR)/eqcheck/drop_outputs.sh '$(7)' < $(3) > $(10)/in/netlist.v
cp -r $(5) $(10)/in/golden_stages
cp -r $(6) $(10)/in/netlist_stages
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBRARIES@|$(call yaml_list,$(4))|' -e 's|@CONSTANTS@|$(8)|' \
  -e 's|@CLOCKS@|$(call yaml_list,$(9))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  $(TOOLS_DIR)/eqcheck/netlist.yaml.in > $(10)/job.yaml
endef

# $(call rtl_equivalence_job,TOP,SOURCES,NETLIST,LIBRARIES,STAGES,MORE_STAGES,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,DIR)
# The job of equivalence_job without its reset, and with a second synthesis's stages among the
# hints. The patched bank netlist against the patched RTL, with the release's stages alone, ran
# out of its 600 s; with the patched RTL's synthesis stages beside them it ends in 10 s.
define rtl_equivalence_job
$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(7),$(8),$(9),$(10),{})
cp -r $(6) $(10)/in/more_stages
sed -i -e "s|^hints: .*|hints: ['in/stages', 'in/more_stages']|" -e '/^reset/d' -e '/starts with a reset/d' $(10)/job.yaml
grep -q "in/more_stages" $(10)/job.yaml && ! grep -q '^reset' $(10)/job.yaml
endef

# $(call paired_equivalence_job,TOP,GOLDEN,NETLIST,LIBRARIES,REMOVED_OUTPUTS,CONSTANTS,CLOCKS,DIR)
# Two netlists with the same registers, compared register by register
define paired_equivalence_job
rm -rf $(8)/in && mkdir -p $(8)/in
$(TOOLS_DIR)/eqcheck/drop_outputs.sh '$(5)' < $(2) > $(8)/in/golden.v
$(TOOLS_DIR)/eqcheck/drop_outputs.sh '$(5)' < $(3) > $(8)/in/netlist.v
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBRARIES@|$(call yaml_list,$(4))|' -e 's|@CONSTANTS@|$(6)|' \
  -e 's|@CLOCKS@|$(call yaml_list,$(7))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  $(TOOLS_DIR)/eqcheck/paired.yaml.in > $(8)/job.yaml
endef

# $(call differs_only_at,DIR,PATTERN) runs the job in DIR and passes only when it ends as a
# difference (exit 1) and every point that differs is a register matching PATTERN
define differs_only_at
$(call equivalence_run,$(1),1)
grep -E '^\[.*\] Found difference for PO: ' $(1)/run.log | sed -E 's/.*Found difference for PO: ([^ ]*)\$$_[A-Z0-9_]+_:data .*/\1/' \
  > $(1)/differences.txt
@[ -s $(1)/differences.txt ] || { echo "FAIL: no register named among the differences"; exit 1; }
@! grep -v -E '^($(2))$$' $(1)/differences.txt | head -n 5 | grep . \
  || { echo "FAIL: points above differ outside the registers expected"; exit 1; }
@echo "$$(wc -l < $(1)/differences.txt) registers differ, all of them expected"
endef

# Bad case: the patch with the nets of two of its connections swapped, applied to the release's
# routed netlist. The proof against the patched RTL's synthesis must not pass, and the netlist
# must differ from the patched netlist at registers that the ECO changes and nowhere else.
ECO_PATCH_BAD_EDIT := tests/cases/eco_patch_swap.py
ECO_PATCH_BAD_DIR ?= $(ECO_DIR)/ctc_bank/patch_bad

.PHONY: eco-bank-patch-bad-case
eco-bank-patch-bad-case:
	@test -f $(ECO_PATCH_CONNECTIONS) || { echo "FAIL: no patch $(ECO_PATCH_CONNECTIONS) (make eco-bank-patch)"; exit 1; }
	rm -rf $(ECO_PATCH_BAD_DIR) && mkdir -p $(ECO_PATCH_BAD_DIR)
	$(PYTHON) $(ECO_PATCH_BAD_EDIT) $(ECO_PATCH_CONNECTIONS) > $(ECO_PATCH_BAD_DIR)/connections.tsv
	@changed=$$(diff $(ECO_PATCH_CONNECTIONS) $(ECO_PATCH_BAD_DIR)/connections.tsv | grep -c '^>'); \
	  [ $$changed -eq 2 ] || { echo "$(ECO_PATCH_BAD_EDIT) changed $$changed rows, 2 expected"; exit 1; }
	diff $(ECO_PATCH_CONNECTIONS) $(ECO_PATCH_BAD_DIR)/connections.tsv | grep '^[<>]'
	$(PYTHON) scripts/eco_patch.py apply --netlist $(BANK_FINAL)/ctc_bank.v \
	  --connections $(ECO_PATCH_BAD_DIR)/connections.tsv --out $(ECO_PATCH_BAD_DIR)/ctc_bank.v
	$(call netlist_equivalence_job,ctc_bank,$(ECO_BANK_NETLIST),$(ECO_PATCH_BAD_DIR)/ctc_bank.v,$(BANK_LIBS),$(ECO_BANK_SYNTH_DIR)/stages,$(BANK_SYNTH_DIR)/stages,scan_out,{scan_en: 0},clk,$(ECO_PATCH_BAD_DIR)/synthesis)
	cd $$(realpath $(ECO_PATCH_BAD_DIR)/synthesis) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 1 run.log; [ $$status -ne 0 ] || { echo "The proof passed the swapped patch."; exit 1; }
	$(call paired_equivalence_job,ctc_bank,$(ECO_PATCH_NETLIST),$(ECO_PATCH_BAD_DIR)/ctc_bank.v,$(BANK_LIBS),scan_out,{scan_en: 0},clk,$(ECO_PATCH_BAD_DIR)/paired)
	$(call differs_only_at,$(ECO_PATCH_BAD_DIR)/paired,$(ECO_CHANGED_REGISTERS))
	@echo "PASS: the patch proof fails with two connections swapped"
