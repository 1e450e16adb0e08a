# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the core, with the block's supply pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $power([string tolower $layer]) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias from the rails up to M9. The M6 to M7 and M8 to M9 cuts are spread
# wider than the default, which breaks the via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $power(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $power(m8_m9_cut_pitch)

# Macro grids: M5 straps over the macros reach their M4 pins. They are
# twice as dense as the core's, because each staging macro is narrower
# than the core pitch and otherwise hangs on a single strap.
lassign $power(macro_m5) width spacing pitch offset
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo [lrepeat 4 $macros(halo)]
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
