# Flat timing of the final layout at one corner

set design $::env(DESIGN)
set out [open $::env(TIMING_OUT) w]

# Read the corner's Liberty, the netlist and its parasitics
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# Time it with the constraints that the model was written from
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)
puts "check views: timing the flat layout with [file tail $::env(MODEL_SDC)]"

# Record each input's worst check at every register it reaches, as the
# model counts it: data delay from the port, less the capture clock's
# latency, plus the register's setup or hold time
set inputs 0
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {!([$end is_check] || [$end is_path_delay])} continue
        set pin [get_property $end endpoint]
        set clock [get_property $end endpoint_clock]
        if {[get_property $pin is_port] || $clock eq ""} continue
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
        set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {$delay eq "max"} {
          set value [expr {$data - $latency + $margin}]
          set kind setup
        } else {
          set value [expr {$latency - $data + $margin}]
          set kind hold
        }
        puts $out [join [list input $port $edge $kind [get_name $clock] \
          [format %.4f $value] [get_full_name $pin]] \t]
        incr inputs
      }
    }
  }
}
puts "check views: $inputs input checks"

# Record each output's latest and earliest arrival after every clock's
# rising edge, from the registers it launches
set outputs 0
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  with_output_to_variable text {report_arrival -digits 4 [get_ports $port]}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock \
      rise_min rise_max fall_min fall_max]} continue
    foreach {edge delay value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
      if {$value eq "---"} continue
      puts $out [join [list output $port $edge $delay $clock $value -] \t]
      incr outputs
    }
  }
}
puts "check views: $outputs output arrivals"
close $out

# Read the handed-over constraints of each mode, which must load alone
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
  puts "check views: read the $mode constraints [file tail $sdc] alone"
}
