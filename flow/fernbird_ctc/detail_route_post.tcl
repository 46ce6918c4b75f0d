# After detailed route: hold on extracted wires, and the layout

# The global-route estimate left a few scan inputs about 2 ps short of hold at FF once the
# wires were extracted. The router's own repair on extracted parasitics, where the make
# include names one, takes another round on the routed top.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  eval $::env(ROUTED_REPAIR)
}

write_def $::env(RESULTS_DIR)/5_2_route.def
