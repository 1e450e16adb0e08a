# Kit views and parasitics

# Read the layout views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Keep to the cells of the plan
set_dont_use $cells(dont_use)
unset_dont_use $cells(use)

# Use the kit's wire values, with clock wires on their own layer
source $::env(RC_SETTINGS)
set_wire_rc -clock -layer $routing(clock_wire_layer)
