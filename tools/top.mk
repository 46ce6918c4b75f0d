# Tool commands of the top level's flow, beside tools/tools.mk

# $(call port_list,MODULE,SOURCES,JSON) writes a module's ports as JSON, for the bank's
# placeholder views
define port_list
mkdir -p $(dir $(3))
$(SYNTH) ports --top $(1) -o $(3) $(2) > $(3).log 2>&1 || { cat $(3).log; exit 1; }
endef
