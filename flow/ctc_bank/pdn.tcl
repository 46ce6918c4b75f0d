# Bank power grid, ending on M6 straps that are the partition's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# M5 straps run north over the macro columns too, and the M6 straps above them are the pins
# that the top's M7 straps land on. The IR trial BANK_IR_FIX=2 adds an M5 strap pair halfway
# between every two, and leaves the macros where the full pitch put them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch $::env(PDN_STRAP_PITCH)
if {$::env(BANK_IR_FIX) == 2} {
  set m5_pitch [expr {$m5_pitch / 2.0}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Only R0 and MY keep the macros' M4 supply pins horizontal under the M5 straps, so a macro
# in any other orientation gets no grid and fails the supply check.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
