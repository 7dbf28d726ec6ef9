# dmap timing views

# Read the functional constraints without their driving cells. The timing model would count the BUFx2 into every
# arc, clock pins included, and the stack puts its own driver at each port.
rename set_driving_cell set_driving_cell_functional
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] dmap_func.sdc]
rename set_driving_cell {}
rename set_driving_cell_functional set_driving_cell
