# Floorplan, macros, pins, scan flops, taps and power grid

source flow/settings.tcl
source flow/load.tcl
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the macros by master and instance path
proc find_macros {master pattern {except {}}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend names $name
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ni $except} {
      lappend found $inst
    }
  }
  return $found
}

set line_set_macros [find_macros {*}$macros(line_sets)]
set index_macros [find_macros {*}$macros(index) $line_set_macros]
set spill_macros [find_macros {*}$macros(spill)]
set refill_macros [find_macros {*}$macros(refill)]
puts "floorplan: [llength $line_set_macros] set, [llength $index_macros] index,\
  [llength $spill_macros] spill and [llength $refill_macros] refill macros"
if {[llength $line_set_macros] != 6 || [llength $index_macros] != 1
    || [llength $spill_macros] != 2 || [llength $refill_macros] != 2} {
  error "floorplan: the macros found differ from the plan's 6, 1, 2 and 2"
}

# Measure the macros
set tall [lindex $line_set_macros 0]
set tall_width [expr {double([[$tall getMaster] getWidth]) / $dbu}]
set tall_height [expr {double([[$tall getMaster] getHeight]) / $dbu}]
set short [lindex $spill_macros 0]
set short_width [expr {double([[$short getMaster] getWidth]) / $dbu}]
set short_height [expr {double([[$short getMaster] getHeight]) / $dbu}]

# Count the area that the core must hold, with every flop as its scan twin
array set twin $scan(twins)
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flops $macro_area]

# Size the core for the target utilization, taps included. Each row piece
# gets two end caps, and the rows beside the macro row and the staging
# macros are cut into about five pieces each.
set tap_master [$db findMaster $taps(master)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set row_height $floorplan(row_height)
set site_width $floorplan(site_width)
set cut_rows [expr {($tall_height + $short_height + 4 * $macros(halo)) / $row_height}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / ($floorplan(utilization) / 100.0)}]
  set core_width [expr {sqrt($core_area * $floorplan(aspect))}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {$core_height / $row_height}]
  set pieces [expr {$rows + 4 * $cut_rows}]
  set tap_estimate [expr {(2 * $pieces + $rows * $core_width / (4 * $taps(distance))) * $tap_area}]
}

# Snap the core to whole sites and pairs of rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
# Keep the outline fixed at RTL freeze
if {[info exists floorplan(frozen_core)]} {
  puts [format "floorplan: sized %.3f x %.3f um, frozen at %s um" $core_width $core_height $floorplan(frozen_core)]
  lassign $floorplan(frozen_core) core_width core_height
}
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set center_x [expr {($core_x0 + $core_x1) / 2}]

# Snap a position to the site grid of the core
proc snap_x {x} {
  global core_x0 site_width
  expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}

# Place one macro and fix it
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Plan the north row: set 0 flush west, set 1, the clock gap centered on the
# core, the index, set 2. The two macros of a set face each other across
# their channel, so the west one is mirrored.
set channel $macros(set_channel)
set row_y [expr {$core_y0 + floor(($core_y1 - $tall_height - $core_y0) / $row_height) * $row_height}]
set west_run [expr {4 * $tall_width + 2 * $channel}]
set back_gap [expr {max($macros(back_gap_min), $center_x - $macros(clock_gap) / 2 - $core_x0 - $west_run)}]
set gap_x0 [expr {$core_x0 + $west_run + $back_gap}]
set clock_gap [expr {2 * ($center_x - $gap_x0)}]
set east_end [expr {$gap_x0 + $clock_gap + 3 * $tall_width + $back_gap + $channel}]
puts [format "floorplan: macro row at y %.2f, back gaps %.2f um, clock gap %.2f um" $row_y $back_gap $clock_gap]
if {$clock_gap < 2 * $macros(halo) || $east_end > $core_x1} {
  error "floorplan: the core is too narrow for the macro row"
}

# Place the north row
lassign $line_set_macros set0a set0b set1a set1b set2a set2b
set x $core_x0
foreach {inst orient step} [list \
    $set0a MY $channel $set0b R0 $back_gap $set1a MY $channel $set1b R0 $clock_gap \
    [lindex $index_macros 0] R0 $back_gap $set2a MY $channel $set2b R0 0] {
  put_macro $inst [snap_x $x] $row_y $orient
  set x [expr {$x + $tall_width + $step}]
}

# Place the staging pairs in the south: spill pins face the encoders in the
# west, refill pins face the decoders in the east
set stage_y [expr {$core_y0 + round($macros(stage_lift) / $row_height) * $row_height}]
set spill_x1 [expr {$center_x - $macros(stage_center_gap) / 2}]
set refill_x0 [expr {$center_x + $macros(stage_center_gap) / 2}]
set stage_step [expr {$short_width + $macros(stage_channel)}]
lassign $spill_macros spill_a spill_b
lassign $refill_macros refill_a refill_b
put_macro $spill_a [snap_x [expr {$spill_x1 - $short_width - $stage_step}]] $stage_y R0
put_macro $spill_b [snap_x [expr {$spill_x1 - $short_width}]] $stage_y R0
put_macro $refill_a [snap_x $refill_x0] $stage_y MY
put_macro $refill_b [snap_x [expr {$refill_x0 + $stage_step}]] $stage_y MY

# Give every macro its halo
set halo [expr {round($macros(halo) * $dbu)}]
foreach inst [concat $line_set_macros $index_macros $spill_macros $refill_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the placer out of the mouths of the gaps in the north row, where
# the wires from the channels fan out
set row_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [concat $line_set_macros $index_macros]]
set mouth_y0 [expr {round(($row_y - $macros(mouth_apron)) * $dbu)}]
set mouth_y1 [expr {round(($row_y + $macros(mouth_depth)) * $dbu)}]
for {set i 1} {$i < [llength $row_insts]} {incr i} {
  set left [[lindex $row_insts [expr {$i - 1}]] getBBox]
  set right [[lindex $row_insts $i] getBBox]
  if {[$right xMin] - [$left xMax] > 2 * $halo} {
    set mouth [odb::dbBlockage_create $block [$left xMax] $mouth_y0 [$right xMin] $mouth_y1]
    $mouth setSoft
  }
}

# Collect the ports by interface
proc port_names {patterns {direction ""}} {
  set names {}
  foreach port [get_ports $patterns] {
    if {$direction eq "" || [get_property $port direction] eq $direction} {
      lappend names [get_name $port]
    }
  }
  return $names
}
set clock_ports [port_names {clk_isp clk_mem clk_ring rst_isp_n rst_mem_n rst_ring_n}]
set ring_ports [port_names {ring_in* ring_out*}]
set test_ports [port_names {scan_en test_mode scan_in* scan_out*}]
set ingress_ports [port_names {s_axis_*}]
set egress_ports [port_names {m_axis_*}]
set axi_write_ports [port_names {m_axi_aw* m_axi_w* m_axi_b*}]
set axi_read_ports [port_names {m_axi_ar* m_axi_r*}]

# Streams on the west and east edges, in the band below the macro row
set side_y0 [expr {$core_y0 + $pins(side_margin)}]
set side_y1 [expr {$row_y - $macros(halo) - $pins(side_margin)}]
set_io_pin_constraint -pin_names $ingress_ports -region left:$side_y0-$side_y1
set_io_pin_constraint -pin_names $egress_ports -region right:$side_y0-$side_y1

# Keep each stream's data bits in order from south to north, so that the
# abutting stages can meet them bit by bit
foreach prefix {s_axis m_axis} {
  set ordered {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ordered "${prefix}_tdata\[$bit\]"
  }
  lappend ordered ${prefix}_tuser ${prefix}_tlast ${prefix}_tvalid ${prefix}_tready
  set_io_pin_constraint -group -order -pin_names $ordered
}

# AXI on the south edge around the staging macros, writes west, reads east
set axi_x0 [expr {$spill_x1 - 2 * $short_width - $macros(stage_channel) - $pins(axi_margin)}]
set axi_x1 [expr {$refill_x0 + 2 * $short_width + $macros(stage_channel) + $pins(axi_margin)}]
set_io_pin_constraint -pin_names $axi_write_ports -region bottom:$axi_x0-$center_x
set_io_pin_constraint -pin_names $axi_read_ports -region bottom:$center_x-$axi_x1

# Clocks, resets and the ring at the north mid-edge, test ports along the north edge
set clock_x0 [expr {$center_x - $pins(clock_span) / 2}]
set clock_x1 [expr {$center_x + $pins(clock_span) / 2}]
set ring_x0 [expr {$center_x - $pins(ring_span) / 2}]
set ring_x1 [expr {$center_x + $pins(ring_span) / 2}]
set_io_pin_constraint -pin_names $clock_ports -region top:$clock_x0-$clock_x1
set_io_pin_constraint -pin_names $ring_ports -region top:$ring_x0-$ring_x1
set_io_pin_constraint -pin_names $test_ports -region top:*
place_pins -hor_layers $pins(hor_layer) -ver_layers $pins(ver_layer)

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Cut the rows around the macros and place taps and end caps
tapcell -distance $taps(distance) -tapcell_master $taps(master) -endcap_master $taps(master) \
  -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# Build the power grid
source flow/power_grid.tcl

# Report the utilization as placed
set used 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "floorplan: %d taps, utilization %.2f%%" $tap_count $utilization]

# Save the floorplan
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "floorplan: wrote $out_dir/$design.def"
