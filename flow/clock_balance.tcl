# Kagera-ORX leaf balance of core_clk

# The tree builder reaches each leaf gate through one more stage than an ungated register, and
# its leaf buffers carry from one to two dozen gate pins, so leaf arrivals spread over about 130 ps
# at SS. Here the heaviest leaf buffers are upsized, and then each leaf driver whose registers
# arrive early gets a short chain of buffers ahead of its clock input.

set block [ord::get_db_block]
set db [ord::get_db]
set balance_window [expr {double($::env(KAGERA_BALANCE_WINDOW))}]

proc kagera_clock_arrival {pin corner} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising core_clk]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $rising core_clk $corner]]
}

# Group core_clk registers by the cell that drives their clock
proc kagera_leaf_groups {} {
  sta::worst_slack_cmd max
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set arrival [kagera_clock_arrival [get_pins [$inst getName]/CLK] slow]
    if {$arrival eq ""} {
      continue
    }
    dict lappend groups [[[$net getFirstOutput] getInst] getName] $arrival
  }
  return $groups
}

proc kagera_spread {groups} {
  set all [concat {*}[dict values $groups]]
  set sorted [lsort -real $all]
  set count [llength $sorted]
  return [list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] \
    [lindex $sorted [expr {int(0.98 * $count)}]] $count]
}

# Move the root buffer to the port
# The port's driver then sees a short wire, and the root buffer drives the long run to the tree.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
foreach load [[$block findNet core_clk] getITerms] {
  set root [$load getInst]
  if {[$load isInputSignal] && [string match BUF* [[$root getMaster] getName]]} {
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set root_y [expr {min([$port_box yMin], [$core_box yMax]) - 2 * [[$root getMaster] getHeight]}]
    $root setLocation $root_x $root_y
    puts "balance: root buffer [$root getName] moved beside the core_clk port"
  }
}

# Upsize loaded leaf buffers
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set gates 0
  foreach load [$net getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates >= 8} {
    $inst swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
    incr upsized
  }
}
estimate_parasitics -placement
puts "balance: $upsized leaf buffers with eight or more gates upsized to BUFx16f"

# Report where the late registers hang
# Each register over the 98th percentile is counted under the trunk buffer or port that its clock
# comes through.
proc kagera_trunk_source {inst} {
  while {1} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return [$inst getName]
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {[string match clktrunk_* [$inst getName]]} {
      return [$inst getName]
    }
  }
}
set groups [kagera_leaf_groups]
lassign [kagera_spread $groups] low median high upper count
set late {}
dict for {driver_name arrivals} $groups {
  set over 0
  foreach arrival $arrivals {
    if {$arrival > $upper} {
      incr over
    }
  }
  if {$over} {
    dict incr late [kagera_trunk_source [$block findInst $driver_name]] $over
  }
}
foreach {source over} [lsort -integer -decreasing -stride 2 -index 1 $late] {
  lassign [[$block findInst $source] getLocation] x y
  puts [format "balance: %4d registers over the 98th percentile (%.1f ps) come through %s at (%.1f, %.1f) um" \
    $over $upper $source [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# Delay the early leaves
# The target is the 98th percentile of register arrivals, so a few late leaves set no target.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set stage_delay 16.0
set added 0
for {set round 0} {$round < 3} {incr round} {
  set groups [kagera_leaf_groups]
  lassign [kagera_spread $groups] low median high upper count
  puts [format "balance: round %d, %d registers, arrival min %.1f median %.1f p98 %.1f max %.1f ps at SS" \
    $round $count $low $median $upper $high]
  set target [expr {$upper - $balance_window / 2.0}]
  set inserted 0
  dict for {driver_name arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$stages < 1} {
      continue
    }
    set driver [$block findInst $driver_name]
    set driver_output [[$block findInst $driver_name] findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    set leaf_net [$driver_output getNet]
    set registers {}
    set others 0
    foreach load [$leaf_net getITerms] {
      if {$load eq $driver_output} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend registers $load
      } else {
        incr others
      }
    }
    # A driver of registers alone is delayed at its input; one that also drives gates or buffers
    # hands its registers to a chain of their own.
    set location [$driver getLocation]
    if {$others} {
      set input_net $leaf_net
      set last_master [$db findMaster BUFx4f_ASAP7_75t_L]
    } else {
      set clock_input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set input_net [$clock_input getNet]
      $clock_input disconnect
      set last_master $delay_master
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set master [expr {$others && $stage == $stages - 1 ? $last_master : $delay_master}]
      set buffer [odb::dbInst_create $block $master clkdelay_$added]
      set output_net [odb::dbNet_create $block clkdelay_${added}_y]
      $output_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output_net
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      set input_net $output_net
      incr added
      incr inserted
    }
    if {$others} {
      foreach load $registers {
        $load disconnect
        $load connect $input_net
      }
    } else {
      $clock_input connect $input_net
    }
  }
  estimate_parasitics -placement
  if {!$inserted} {
    break
  }
}
set groups [kagera_leaf_groups]
lassign [kagera_spread $groups] low median high upper count
puts [format "balance: %d delay buffers, arrival min %.1f median %.1f p98 %.1f max %.1f ps at SS" \
  $added $low $median $upper $high]
