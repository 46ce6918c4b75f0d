# Tool commands of the top level's flow, beside tools/tools.mk

# $(call port_list,MODULE,SOURCES,JSON) writes a module's ports as JSON, for the bank's
# placeholder views
define port_list
mkdir -p $(dir $(3))
$(SYNTH) ports --top $(1) -o $(3) $(2) > $(3).log 2>&1 || { cat $(3).log; exit 1; }
endef

# Repair on extracted wires after the top's detailed route, run by its route hook. The extracted
# top missed hold at FF by about 2 ps where the global-route estimate had met it. With the
# bank's spine inputs 8 ps early for hold (release 1.2), the eight-bank top's fill key into
# bank 0 came out of this repair at +2.6 ps by its quick extraction and -0.1 ps by the final
# report's: the repair aims at the setup margin that flow/top.mk gives each top.
TOP_ROUTED_REPAIR = repair_routed_timing -rounds 2 -setup_margin $(TOP_ROUTED_SETUP_MARGIN) -hold_margin 3 \
  -extract_args {-ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules}
