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

# Buffer again each signal port that timing repair left meeting logic
# directly, because sign-off wants a buffer between every port and its logic.
# Setup repair removes port buffers at any stage that runs it.
proc buffer_bare_ports {label tag} {
  set clock_ports {clk_isp clk_mem clk_ring}
  set rebuffered 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      set name [string map {[ _ ] _} [$port getName]]
      lassign [$port getFirstPinLocation] found port_x port_y
      insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL \
        -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0}]] \
        -buffer_name ${name}_${tag}_port_buffer -net_name ${name}_${tag}_port_net
      incr rebuffered
    }
  }
  puts "$label: $rebuffered ports buffered again after repair"
}

# Free the scan enable, so that placement and repair see the shift paths and
# the scan enable gets its buffer tree. Its paths to the clock gates' test
# enables stay out: scan_en changes only between shift and capture, on the
# 5 ns scan clock, while a gate's clock pin, one level early, would hold it
# to clk_isp. Sign-off holds scan_en constant in both modes.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set test_enables {}
  foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
    lappend test_enables [get_pins [get_full_name $gate]/SE]
  }
  if {[llength $test_enables]} {
    set_false_path -from [get_ports scan_en] -to $test_enables
  }
}
