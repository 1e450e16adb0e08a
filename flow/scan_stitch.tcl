# Scan chain stitch by location

set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Find the register behind a data pin, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the trees of the registers in the logic ahead of a data pin, up to
# six cells deep, stopping at registers and macros. The reset synchronizers'
# flops are no scan flops, so their tree is traced here.
proc cone_trees {iterm} {
  global domain
  set trees {}
  set seen {}
  set front [list [$iterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        if {[info exists domain($inst)]} {
          lappend trees $domain($inst)
        } else {
          lappend trees [clock_port $clock]
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $trees]
}

# Sort the scan flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan(flops) [[$inst getMaster] getName]]} {
    set domain($inst) [clock_port [$inst findITerm CLK]]
    lappend flops $inst
  }
}
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  set first_stage($inst) [expr {$source ne "" && [info exists domain($source)]
                                && $domain($source) ne $domain($inst)}]
}

# Take a flop that samples the other side of the clk_ring crossing through
# logic as a first stage too. The reset synchronizer's test-mode mux stands
# between the ring reset and its clk_isp resampling flop, which the walk
# through buffers alone misses.
set through_logic 0
foreach inst $flops {
  if {$first_stage($inst)} {
    continue
  }
  set ring [expr {$domain($inst) eq "clk_ring"}]
  foreach tree [cone_trees [$inst findITerm D]] {
    if {($tree eq "clk_ring") != $ring} {
      set first_stage($inst) 1
      incr through_logic
      break
    }
  }
}
puts "scan stitch: [llength [lmap inst $flops {expr {$first_stage($inst) ? $inst : [continue]}}]] first stages, $through_logic of them behind logic"
set ring_flops [lmap inst $flops {expr {$domain($inst) eq "clk_ring" ? $inst : [continue]}}]
set main_flops [lmap inst $flops {expr {$domain($inst) eq "clk_ring" ? [continue] : $inst}}]
set unclocked [lmap inst $main_flops {expr {$domain($inst) in {clk_isp clk_mem} ? [continue] : $inst}}]
if {[llength $unclocked]} {
  error "scan stitch: [llength $unclocked] flops reach no clock port, such as [[lindex $unclocked 0] getName]"
}

# Share the chains out: clk_ring flops in their own chains, the rest evenly
set chain_count [llength [get_ports scan_in*]]
set ring_chains [expr {([llength $ring_flops] + $scan(max_chain) - 1) / $scan(max_chain)}]
set main_chains [expr {$chain_count - $ring_chains}]
set main_length [expr {([llength $main_flops] + $main_chains - 1) / max(1, $main_chains)}]
puts "scan stitch: [llength $main_flops] clk_isp and clk_mem flops in $main_chains chains,\
  [llength $ring_flops] clk_ring flops in $ring_chains"
if {$main_length > $scan(max_chain)} {
  error "scan stitch: chains of $main_length flops exceed $scan(max_chain); raise SCAN_CHAINS"
}

# Order a strip of flops down its west half and up its east half, so that
# the chain starts and ends at the north edge. clk_isp flops come first, so
# that a chain changes tree at most once.
proc strip_order {strip} {
  global domain
  set keyed {}
  foreach inst $strip {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach tree {clk_isp clk_mem clk_ring} {
    set down [lsort -integer -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $keyed $half end]]
    foreach entry [concat $down $up] {
      if {$domain([lindex $entry 0]) eq $tree} {
        lappend ordered [lindex $entry 0]
      }
    }
  }
  return $ordered
}

# Cut the flops into strips of equal count from west to east
proc strips {flops count} {
  set keyed [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
  set result {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [strip_order [lmap entry [lrange $keyed $first $last] {lindex $entry 0}]]
  }
  return $result
}
set chains [concat [strips $main_flops $main_chains] [strips $ring_flops $ring_chains]]

# Take the tie cell and buffers off a scan output, once they drive nothing.
# Synthesis may buffer a tie with a hold buffer (HB) as well.
proc drop_tie_off {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![string match TIE* $master_name] && ![string match BUF* $master_name] && ![string match HB* $master_name]} {
      return
    }
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      drop_tie_off $input_net
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Get the net on a cell output, made if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Let a synchronizer's first stage feed only a flop of its own clock: one
# that would end its chain or feed a lockup latch moves ahead of the nearest
# earlier flop of its clock that is no first stage, or, where its chain has
# none, ahead of such a flop in the nearest chain that has one
proc place_first_stage {chain_list index inst} {
  global domain first_stage
  set chain [lindex $chain_list $index]
  set position [lsearch -exact $chain $inst]
  for {set j [expr {$position - 1}]} {$j >= 0} {incr j -1} {
    set other [lindex $chain $j]
    if {$domain($other) eq $domain($inst) && !$first_stage($other)} {
      return [lreplace $chain_list $index $index [linsert [lreplace $chain $position $position] $j $inst]]
    }
  }
  set count [llength $chain_list]
  for {set step 1} {$step < $count} {incr step} {
    foreach target [list [expr {$index - $step}] [expr {$index + $step}]] {
      if {$target < 0 || $target >= $count} {
        continue
      }
      set other_chain [lindex $chain_list $target]
      for {set j 0} {$j < [llength $other_chain]} {incr j} {
        set other [lindex $other_chain $j]
        if {$domain($other) eq $domain($inst) && !$first_stage($other)} {
          set chain_list [lreplace $chain_list $index $index [lreplace $chain $position $position]]
          puts "scan stitch: first stage [$inst getName] moved from chain $index to chain $target"
          return [lreplace $chain_list $target $target [linsert $other_chain $j $inst]]
        }
      }
    }
  }
  error "scan stitch: no place for the first stage [$inst getName]"
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {!$first_stage($inst)} {
      continue
    }
    if {$i < [llength $chain] - 1 && $domain([lindex $chain [expr {$i + 1}]]) eq $domain($inst)} {
      continue
    }
    set chains [place_first_stage $chains $index $inst]
    set chain [lindex $chains $index]
    set i [llength $chain]
  }
}

# Stitch each chain from scan_in to scan_out, with a lockup latch on the
# launching tree at each change of tree
set lockup_master [$db findMaster $scan(lockup)]
set lockups 0
set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous_net
  }
  set previous ""
  set changes 0
  foreach inst $chain {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain_index\_$changes"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr changes
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $inst
  }
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tied_net ne "NULL"} {
    drop_tie_off $tied_net
  }
  puts $report "chain $chain_index flops [llength $chain] lockups $changes first [[lindex $chain 0] getName] last [$previous getName]"
  incr chain_index
}
close $report
puts "scan stitch: $chain_index chains, longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]] flops, $lockups lockup latches"

# Connect the supplies of the lockup latches
global_connect
