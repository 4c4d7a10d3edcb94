# Kagera-ORX SRAM clock taps

# The 11 macro clock pins were detached before the tree. Each macro now gets its own repeater chain
# from one tap buffer on the root buffer's output, and the chain length sets the macro's arrival.
# Taps on deeper tree nets missed their targets by up to 130 ps, because the tree's levels are too
# coarse and a stub on a tree net moves every register below it.

# Find the root net
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# Largest distance in um from a register group's cluster centre to its copy of the clock gate
set ::kagera_group_radius $::env(KAGERA_GROUP_RADIUS)
set root_net ""
foreach load [[$block findNet core_clk] getITerms] {
  set inst [$load getInst]
  if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set root_net [$output getNet]
      }
    }
  }
}
if {$root_net eq ""} {
  error "taps: no root buffer on core_clk"
}
puts "taps: root net [$root_net getName]"

proc kagera_arrival {pin corner} {
  sta::worst_slack_cmd max
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $rising core_clk $corner]]
}

proc kagera_driver_xy {net} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [list [$box xMax] [$box yMin]]
}

# Read the schedule
# A scheduled register leaves its leaf net and shares one chain with the rest of its group.
set schedule {}
set register_groups {}
set offsets_file [open $::env(KAGERA_OFFSETS)]
gets $offsets_file
while {[gets $offsets_file line] >= 0} {
  lassign [split $line ,] group sinks path ss_ps ff_ps
  foreach pattern $sinks {
    foreach inst [get_cells $pattern] {
      dict set schedule [get_full_name $inst] [list $group $ss_ps $ff_ps]
      if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        dict lappend register_groups $group [get_pins -of_objects $inst -filter is_clock]
      }
    }
  }
}
close $offsets_file

# Find each group's tap
# With the trunk every group has its own driver, placed with the trunk. Without it, one shared
# tap is added on the root net.
set db [ord::get_db]
set tap_drivers {}
if {$::env(KAGERA_CLOCK_TRUNK)} {
  foreach group [lsort -unique [lmap entry [dict values $schedule] {lindex $entry 0}]] {
    set tap [$block findInst clktap_$group]
    if {$tap eq "NULL"} {
      error "taps: no tap driver clktap_$group from the trunk"
    }
    dict set tap_drivers $group $tap
  }
} else {
  lassign [kagera_driver_xy $root_net] root_x root_y
  set tap [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_tap_root]
  set tap_net [odb::dbNet_create $block sram_clk_root]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $root_x $root_y
  $tap setPlacementStatus PLACED
  foreach group [lsort -unique [lmap entry [dict values $schedule] {lindex $entry 0}]] {
    dict set tap_drivers $group $tap
  }
}
set ::kagera_chain_start {}

# Leave every trunk chain two stages to tune
# The ECO retunes the stages ahead of a chain's last one, and a one-stage chain has none.
set ::kagera_min_stages [expr {$::env(KAGERA_CLOCK_TRUNK) ? 2 : 1}]

# Build one chain
# The chain runs in a straight line from the tap to the centre of its sink pins, with its stages
# evenly spaced.
proc kagera_build_chain {short sink_pins stages last_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set stage 0} {1} {incr stage} {
    set old [$block findInst sram_chain_${short}_$stage]
    if {$old eq "NULL"} {
      break
    }
    odb::dbInst_destroy $old
    set old_net [$block findNet sram_clk_${short}_$stage]
    if {$old_net ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
  }
  set x1 0.0
  set y1 0.0
  foreach sink_pin $sink_pins {
    $sink_pin disconnect
    lassign [$sink_pin getAvgXY] found x y
    set x1 [expr {$x1 + $x / double([llength $sink_pins])}]
    set y1 [expr {$y1 + $y / double([llength $sink_pins])}]
  }
  set input_net [[[$block findInst [dict get $::kagera_chain_start $short]] findITerm Y] getNet]
  lassign [kagera_driver_xy $input_net] x0 y0

  # Put the last stage of a trunk chain beside its sinks
  # The last net carries the sinks' pin load (25 fF for a macro), and its wire delay does not
  # scale between the corners, which left the far capture chains 15 to 23 ps late at FF in a
  # first trunk trial when the stages were spread evenly to the sink. Without the trunk the
  # stages are spread evenly short of the sink.
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set reach [expr {$length > 0 ? max(0.0, 1.0 - 3.0 * [$block getDbUnitsPerMicron] / $length) : 1.0}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set size [expr {$stage == $stages - 1 ? $last_size : "BUFx12f_ASAP7_75t_L"}]
    if {$::env(KAGERA_CLOCK_TRUNK)} {
      set fraction [expr {$reach * ($stage + 1.0) / $stages}]
    } else {
      set fraction [expr {($stage + 1.0) / ($stages + 1.0)}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $size] sram_chain_${short}_$stage]
    $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block sram_clk_${short}_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  foreach sink_pin $sink_pins {
    $sink_pin connect $input_net
  }
}

# Source of a net through buffers
# The leaf gates split from one enable have their enables buffered apart, so gates are compared by
# the cell that drives the enable ahead of the buffers.
proc kagera_net_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Mean arrival of a chain's sinks
proc kagera_chain_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [kagera_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Start every chain from the distance
# A stage of a BUFx12f and its share of the wire takes about 25 ps at SS, and the tap about 30 ps.
set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
puts [format "taps: register mean %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
set start_arrivals {}
dict for {group tap} $tap_drivers {
  set arrival [kagera_arrival [get_pins [$tap getName]/A] slow]
  dict set start_arrivals $group $arrival
  puts [format "taps: group %s starts at %s on %s, %.1f ps at SS" $group [$tap getName] \
    [[[$tap findITerm A] getNet] getName] $arrival]
}
set chains {}
set gate_copies {}
foreach entry $::kagera_macro_clocks {
  lassign $entry inst_name old_net
  if {![dict exists $schedule $inst_name]} {
    error "taps: $inst_name has no scheduled offset"
  }
  lassign [dict get $schedule $inst_name] group ss_ps ff_ps
  set short [lindex [split $inst_name .] end-1]
  dict set ::kagera_chain_start $short [[dict get $tap_drivers $group] getName]
  set root_arrival [dict get $start_arrivals $group]
  set stages [expr {max($::kagera_min_stages, int(round(($mean_slow + $ss_ps - $root_arrival - 30.0) / 25.0)))}]
  set sink_pins [list [[$block findInst $inst_name] findITerm clk]]
  dict set chains $inst_name [list $short $stages BUFx6f_ASAP7_75t_L $sink_pins [get_pins $inst_name/clk] $ss_ps $ff_ps $root_arrival]
  kagera_build_chain $short $sink_pins $stages BUFx6f_ASAP7_75t_L
}
dict for {group sta_pins} $register_groups {
  lassign [dict get $schedule [get_full_name [[lindex $sta_pins 0] instance]]] group ss_ps ff_ps
  set sink_pins [lmap pin $sta_pins {sta::sta_to_db_pin $pin}]

  # Keep the group's clock gate
  # Registers behind a clock gate must stay gated, so a gated group gets its own copy of the gate
  # (same enable and test enable) at the end of its chain. A group that spans gates is refused.
  set gates {}
  foreach sink_pin $sink_pins {
    set driver [[[$sink_pin getNet] getFirstOutput] getInst]
    while {[string match BUF* [[$driver getMaster] getName]] || [string match sram_chain* [$driver getName]]} {
      set driver [[[$driver findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver [$driver getInst]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      dict set gates [list [kagera_net_source [[$driver findITerm ENA] getNet]] \
        [kagera_net_source [[$driver findITerm SE] getNet]]] $driver
    } else {
      dict set gates ungated ""
    }
  }
  if {[dict size $gates] != 1} {
    error "taps: group $group spans [dict size $gates] clock gates or mixes gated and free registers"
  }
  set chain_sinks $sink_pins
  set gate [lindex [dict values $gates] 0]
  if {$gate ne ""} {
    # One copy of the gate per cluster of registers
    # A copy drives its registers' clock pins directly, so a register that the placer left far from
    # the rest would sit at the end of a long gated wire (run closure_fanout: u_aligner.ref_q[7],
    # 52 um from the other fifteen, read 72 ps of clock slew at TT). Registers within
    # kagera_group_radius of the median of the group form the first cluster; each further cluster
    # starts at the first register left over. Every copy sits at the centre of its cluster and
    # hangs on the group's chain, so the chain and its error stay those of the whole group.
    set radius [expr {$::kagera_group_radius * [$block getDbUnitsPerMicron]}]
    set xs {}
    set ys {}
    foreach sink_pin $sink_pins {
      lassign [$sink_pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    set seed [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
    set left $sink_pins
    set clusters {}
    while {[llength $left] > 0} {
      set inside {}
      set outside {}
      foreach sink_pin $left {
        lassign [$sink_pin getAvgXY] found x y
        if {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) <= $radius} {
          lappend inside $sink_pin
        } else {
          lappend outside $sink_pin
        }
      }
      if {[llength $inside] == 0} {
        set inside [lrange $outside 0 0]
        set outside [lrange $outside 1 end]
      }
      lappend clusters $inside
      set left $outside
      if {[llength $left] > 0} {
        lassign [[lindex $left 0] getAvgXY] found x y
        set seed [list $x $y]
      }
    }
    set chain_sinks {}
    set index 0
    foreach cluster $clusters {
      set suffix [expr {$index == 0 ? "" : "_$index"}]
      set copy [odb::dbInst_create $block [$gate getMaster] ${group}_gate$suffix]
      set gated_net [odb::dbNet_create $block ${group}_gclk$suffix]
      $gated_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set x1 0.0
      set y1 0.0
      foreach sink_pin $cluster {
        lassign [$sink_pin getAvgXY] found x y
        set x1 [expr {$x1 + $x / double([llength $cluster])}]
        set y1 [expr {$y1 + $y / double([llength $cluster])}]
        $sink_pin disconnect
        $sink_pin connect $gated_net
      }
      $copy setLocation [expr {int($x1)}] [expr {int($y1)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm GCLK] connect $gated_net
      lappend chain_sinks [$copy findITerm CLK]
      dict lappend gate_copies $group [list $copy [lmap sink_pin $cluster {lindex $sta_pins [lsearch -exact $sink_pins $sink_pin]}]]
      puts [format "taps: group %s keeps its clock gate as %s (a copy of %s) for %d registers at (%.1f, %.1f) um" \
        $group [$copy getName] [$gate getName] [llength $cluster] \
        [expr {$x1 / [$block getDbUnitsPerMicron]}] [expr {$y1 / [$block getDbUnitsPerMicron]}]]
      incr index
    }
  }
  dict set ::kagera_chain_start $group [[dict get $tap_drivers $group] getName]
  set root_arrival [dict get $start_arrivals $group]
  set stages [expr {max($::kagera_min_stages, int(round(($mean_slow + $ss_ps - $root_arrival - 30.0) / 25.0)))}]
  dict set chains $group [list $group $stages BUFx6f_ASAP7_75t_L $chain_sinks $sta_pins $ss_ps $ff_ps $root_arrival]
  kagera_build_chain $group $chain_sinks $stages BUFx6f_ASAP7_75t_L
  puts "taps: group $group of [llength $sink_pins] registers on its own chain"
}
estimate_parasitics -placement

# Match the copies of a clock gate
# A copy with few registers drives a lighter load than the copy with the most, so its registers
# would arrive early while the chain is tuned on the group's mean: in run layout_1_1
# u_aligner.ref_q[6], alone on its copy, arrived 25 ps at SS and 14 ps at FF ahead of the other
# fifteen of its group and missed its offset by 22.5 ps. The copies take, one after another and
# in two passes, the ICG size and threshold voltage that give the smallest spread of their
# registers' mean arrivals over both corners. A swap keeps the wires, so the estimate stands.
set gate_masters {}
foreach flavor {L R SL} {
  foreach size {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    set master [$db findMaster ${size}_ASAP7_75t_$flavor]
    if {$master ne "NULL"} {
      lappend gate_masters $master
    }
  }
}
proc kagera_copy_spread {copies} {
  set spread 0.0
  foreach corner {slow fast} {
    set means [lmap entry $copies {kagera_chain_arrival [lindex $entry 1] $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
  }
  return $spread
}
dict for {group copies} $gate_copies {
  if {[llength $copies] < 2} {
    continue
  }
  set start_spread [kagera_copy_spread $copies]
  set start_masters [lmap entry $copies {[[lindex $entry 0] getMaster] getName}]
  set spread $start_spread
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach entry $copies {
      set copy [lindex $entry 0]
      set best [list [$copy getMaster] $spread]
      foreach master $gate_masters {
        $copy swapMaster $master
        set trial [kagera_copy_spread $copies]
        if {$trial < [lindex $best 1]} {
          set best [list $master $trial]
        }
      }
      $copy swapMaster [lindex $best 0]
      set spread [lindex $best 1]
    }
  }
  puts [format "taps: group %s copies %s -> %s for %s registers, spread %.1f ps over both corners (was %.1f ps)" \
    $group [join $start_masters /] [join [lmap entry $copies {[[lindex $entry 0] getMaster] getName}] /] \
    [join [lmap entry $copies {llength [lindex $entry 1]}] /] $spread $start_spread]
}
estimate_parasitics -placement

# Measure the error of every chain at both corners
proc kagera_tap_errors {chains} {
  set mean_slow [mean_clock_arrival core_clk slow]
  set mean_fast [mean_clock_arrival core_clk fast]
  set errors {}
  dict for {name chain} $chains {
    lassign $chain short stages size sink_pins sta_pins ss_ps ff_ps
    set error_slow [expr {[kagera_chain_arrival $sta_pins slow] - $mean_slow - $ss_ps}]
    set error_fast [expr {[kagera_chain_arrival $sta_pins fast] - $mean_fast - $ff_ps}]
    dict set errors $name [list $error_slow $error_fast [expr {max(abs($error_slow), abs($error_fast))}]]
  }
  return $errors
}

# Correct the chain lengths
# Each round rescales a chain's stage count by its measured delay per stage.
for {set round 0} {$round < 4} {incr round} {
  set errors [kagera_tap_errors $chains]
  set changed 0
  dict for {name chain} $chains {
    lassign $chain short stages size sink_pins sta_pins ss_ps ff_ps root_arrival
    lassign [dict get $errors $name] error_slow error_fast error
    set chain_delay [expr {[kagera_chain_arrival $sta_pins slow] - $root_arrival}]
    set per_stage [expr {max(10.0, $chain_delay / ($stages + 1.0))}]
    set next [expr {max($::kagera_min_stages, $stages - int(round($error_slow / $per_stage)))}]
    puts [format "taps: round %d %-28s %2d stages, error %+6.1f ps at SS, %+6.1f ps at FF" \
      $round $name $stages $error_slow $error_fast]
    if {$next != $stages} {
      dict set chains $name [list $short $next $size $sink_pins $sta_pins $ss_ps $ff_ps $root_arrival]
      kagera_build_chain $short $sink_pins $next $size
      incr changed
    }
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}

# Size the last stage
# Every chain tries each size of its last buffer, and keeps the one with the smallest error over
# both corners. With the trunk, only sizes that hold its sinks' clock slew under the ECO's SS
# threshold for the 60 ps TT limit count. A macro clock pin is 25 fF, which a BUFx2 at the end
# of a long last segment cannot drive within it.
set slew_limit [expr {double($::env(KAGERA_ECO_CLOCK_SLEW_SS))}]
set best {}
foreach size {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L} {
  dict for {inst_name chain} $chains {
    lassign $chain short stages old_size
    set last [$block findInst sram_chain_${short}_[expr {$stages - 1}]]
    $last swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  set errors [kagera_tap_errors $chains]
  dict for {inst_name chain} $chains {
    set error [lindex [dict get $errors $inst_name] 2]
    set slew [tcl::mathfunc::max {*}[lmap pin [lindex $chain 4] {get_property $pin slew_max}]]
    if {$::env(KAGERA_CLOCK_TRUNK) && $slew > $slew_limit} {
      set error [expr {$error + 1000.0}]
    }
    if {![dict exists $best $inst_name] || $error < [lindex [dict get $best $inst_name] 1]} {
      dict set best $inst_name [list $size $error]
    }
  }
}
dict for {inst_name chain} $chains {
  lassign $chain short stages old_size
  set size [lindex [dict get $best $inst_name] 0]
  [$block findInst sram_chain_${short}_[expr {$stages - 1}]] swapMaster [$db findMaster $size]
  puts [format "taps: %-28s %2d stages, last %s" $inst_name $stages $size]
  if {[lindex [dict get $best $inst_name] 1] >= 1000.0} {
    puts "taps: $inst_name keeps clock slew over $slew_limit ps at SS with every last size"
  }
}
estimate_parasitics -placement
