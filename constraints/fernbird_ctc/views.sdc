# Top-level constraints for its timing views: the functional mode, without input drivers

# A timing model can count an input's driving cell into every arc from that port, so the views
# are written without drivers. flow.sdc sets one on every input and has no switch for it, so
# set_driving_cell does nothing while the functional constraints are read, and is restored after.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
