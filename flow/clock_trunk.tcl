# Kagera-ORX core_clk trunk

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(KAGERA_TRUNK_MASTER)]
set root_master [$db findMaster $::env(KAGERA_TRUNK_ROOT_MASTER)]
set fanouts $::env(KAGERA_TRUNK_FANOUT)
foreach fanout $fanouts {
  if {$fanout < 2 || ($fanout & ($fanout - 1))} {
    error "trunk: fanout $fanout is not a power of two"
  }
}

# Collect the tree's sinks
set clock_net [$block findNet core_clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
}
if {[llength $sinks] < 2} {
  error "trunk: core_clk has [llength $sinks] sinks"
}

# Report the centroids of the core_clk sinks
# Gated registers count at their own place, and the SRAM clock pins (detached by now) at theirs.
proc kagera_trunk_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point end-1]}]
    set y [expr {$y + [lindex $point end]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set registers {}
set gates {}
foreach sink $sinks {
  lassign $sink iterm x y
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $x $y]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend registers [[$load getInst] getLocation]
      }
    }
  } else {
    lappend registers [list $x $y]
  }
}
set macros {}
foreach entry $::kagera_macro_clocks {
  lassign [[[$block findInst [lindex $entry 0]] findITerm clk] getAvgXY] found x y
  lappend macros [list $x $y]
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach {label points} [list registers $registers "clock gates" $gates "SRAM clock pins" $macros \
    "all core_clk sinks" [concat $registers $gates $macros] "tree sinks" $sinks] {
  lassign [kagera_trunk_mean $points] x y
  puts [format "trunk: centroid of %5d %-17s (%6.1f, %6.1f) um" [llength $points] $label \
    [expr {$x / $units}] [expr {$y / $units}]]
}
puts [format "trunk: core_clk port at (%6.1f, %6.1f) um" [expr {double($port_x) / $units}] [expr {double($port_y) / $units}]]

# Keep trunk buffers off the macros
# A point inside a macro or its 2 um halo moves to the free edge of it that lies nearest to the
# sinks that the buffer serves.
set halo [expr {2 * $units}]
set ::kagera_trunk_core [$block getCoreArea]
set ::kagera_trunk_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::kagera_trunk_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc kagera_trunk_free {x y points} {
  set core $::kagera_trunk_core
  foreach box $::kagera_trunk_blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set best inf
    set free [list $x $y]
    foreach move [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $move new_x new_y
      if {$new_x <= [$core xMin] || $new_x >= [$core xMax] || $new_y <= [$core yMin] || $new_y >= [$core yMax]} {
        continue
      }
      set reach 0.0
      foreach point $points {
        set reach [expr {$reach + abs([lindex $point end-1] - $new_x) + abs([lindex $point end] - $new_y)}]
      }
      if {$reach < $best} {
        set best $reach
        set free $move
      }
    }
    lassign $free x y
  }
  return [list $x $y]
}

# Split points at the median of the wider side, count times in two
proc kagera_trunk_split {points count} {
  if {$count == 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [kagera_trunk_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] \
    [kagera_trunk_split [lrange $sorted $half end] [expr {$count / 2}]]]
}

# Place one trunk buffer on its input net
proc kagera_trunk_buffer {master name input_net points} {
  set block [ord::get_db_block]
  lassign [kagera_trunk_mean $points] x y
  lassign [kagera_trunk_free $x $y $points] x y
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_y]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# Find the macro row
# The strip's sinks below the row get taps of their own on the centre net, so that no tap group
# straddles the row and no level-1 branch crosses it.
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    continue
  }
  set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
  set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}
if {$row_bottom eq ""} {
  error "trunk: no macro row in the south half"
}
set strip_sinks {}
set tree_sinks {}
foreach sink $sinks {
  if {[lindex $sink 2] < $row_bottom} {
    lappend strip_sinks $sink
  } else {
    lappend tree_sinks $sink
  }
}
puts [format "trunk: macro row from %.1f to %.1f um, %d strip sinks, %d sinks above" \
  [expr {double($row_bottom) / $units}] [expr {double($row_top) / $units}] [llength $strip_sinks] [llength $tree_sinks]]

# Place the root under the port
# The root drives the spine down to the centre buffer, so the port's driver sees a short wire.
set root_y [expr {min($port_y, [$::kagera_trunk_core yMax]) - 2 * [$root_master getHeight]}]
set root_net [kagera_trunk_buffer $root_master clktrunk_root $clock_net [list [list $port_x $root_y]]]

# Group the sinks around the taps
# The groups start from a median split and then follow the sinks. Each round hands every sink
# to the nearest tap that still has room and moves each tap to the mean of its sinks, so that
# groups stay compact and none grows past KAGERA_TRUNK_TAP_ROOM times the mean.
set tap_count [tcl::mathop::* {*}$fanouts]
set room [expr {int(ceil($::env(KAGERA_TRUNK_TAP_ROOM) * [llength $tree_sinks] / double($tap_count)))}]
set centres [lmap group [kagera_trunk_split $tree_sinks $tap_count] {kagera_trunk_mean $group}]
for {set round 0} {$round < 12} {incr round} {
  set pairs {}
  set index 0
  foreach sink $tree_sinks {
    lassign $sink iterm x y
    set tap 0
    foreach centre $centres {
      lappend pairs [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $index $tap]
      incr tap
    }
    incr index
  }
  set groups [lrepeat [llength $centres] {}]
  set placed [lrepeat [llength $tree_sinks] 0]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance index tap
    if {[lindex $placed $index] || [llength [lindex $groups $tap]] >= $room} {
      continue
    }
    lset groups $tap end+1 [lindex $tree_sinks $index]
    lset placed $index 1
  }
  set groups [lmap group $groups {
    if {![llength $group]} {
      continue
    }
    set group
  }]
  set centres [lmap group $groups {kagera_trunk_mean $group}]
}
if {[llength [concat {*}$groups]] != [llength $tree_sinks]} {
  error "trunk: KAGERA_TRUNK_TAP_ROOM $::env(KAGERA_TRUNK_TAP_ROOM) leaves sinks without a tap"
}
set taps {}
set index 0
foreach group $groups centre $centres {
  lappend taps [list $index {*}$centre]
  incr index
}

# Place the centre and the trunk levels
# Each level splits its taps like the sinks above, and a buffer sits at the mean of the sinks
# below it.
set centre_net [kagera_trunk_buffer $trunk_master clktrunk_centre $root_net $sinks]
set level_nodes [list [list $centre_net $taps]]
set buffers 2
set level 0
set level_nets [dict create root $root_net]
foreach fanout $fanouts {
  incr level
  set next {}
  set index 0
  foreach node $level_nodes {
    lassign $node input_net node_taps
    foreach part [kagera_trunk_split $node_taps [expr {min($fanout, [llength $node_taps])}]] {
      set points [concat {*}[lmap tap $part {lindex $groups [lindex $tap 0]}]]
      set output_net [kagera_trunk_buffer $trunk_master clktrunk_${level}_$index $input_net $points]
      lappend next [list $output_net $part]
      incr index
      incr buffers
    }
  }
  set level_nodes $next
  dict set level_nets level$level [lmap node $next {lindex $node 0}]
}

# Move the sinks to the taps
# A group that holds sinks beside the macro row (in a channel or a side margin) and sinks above
# it hands the first to a tap of their own on the same branch, so that no tap's tree reaches down
# beside the row. In a first trial 8 sinks in the west margin beside u_capture0 made the tree of
# their group 50 ps later than the rest, for 252 registers.
set tap_nets {}
set counts {}
set row_taps 0
foreach node $level_nodes {
  lassign $node tap_net part
  set points [concat {*}[lmap tap $part {lindex $groups [lindex $tap 0]}]]
  set beside {}
  set above {}
  foreach point $points {
    if {[lindex $point 2] < $row_top} {
      lappend beside $point
    } else {
      lappend above $point
    }
  }
  set parts [list $tap_net $points]
  if {[llength $beside] && [llength $above]} {
    set tap [[$tap_net getFirstOutput] getInst]
    lassign [kagera_trunk_free {*}[kagera_trunk_mean $above] $above] x y
    $tap setLocation [expr {int($x)}] [expr {int($y)}]
    set row_net [kagera_trunk_buffer [$tap getMaster] [$tap getName]_row [[$tap findITerm A] getNet] $beside]
    set parts [list $tap_net $above $row_net $beside]
    incr row_taps
    incr buffers
  }
  foreach {net members} $parts {
    foreach point $members {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend counts [llength $members]
  }
}
puts "trunk: $row_taps taps split at the macro row's top edge"
puts "trunk: $buffers buffers, [llength $tap_nets] taps of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] sinks, fanout $fanouts"

# Report where each tap's sinks lie against the macro row
foreach name $tap_nets {
  set net [$block findNet $name]
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ys [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  set beside [llength [lmap y $ys {expr {$y < $row_top ? 1 : [continue]}}]]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  puts [format "trunk: tap %-20s %4d sinks, lowest %6.1f um, %3d beside the macro row, buffer at (%6.1f, %6.1f) um" \
    $name [llength $ys] [expr {[tcl::mathfunc::min {*}$ys] / double($units)}] $beside \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Hang the strip taps on the centre net
# Each strip group's crossing driver stands just north of the macro row above its sinks, in place
# of a level-1 branch, and drives the 84 um crossing to the group's tap buffers in the strip. The
# strip sinks thus pass as many trunk stages as every other, and their trees start below the row.
set strip_master [$db findMaster $::env(KAGERA_TRUNK_STRIP_MASTER)]
lassign $::env(KAGERA_TRUNK_STRIP_FANOUT) crossings strip_taps
set crossing_index 0
set index 0
foreach group [expr {[llength $strip_sinks] ? [kagera_trunk_split $strip_sinks $crossings] : {}}] {
  lassign [kagera_trunk_mean $group] x y
  set above [list [list {} $x [expr {$row_top + 3 * $units}]]]
  set crossing_net [kagera_trunk_buffer $strip_master clktrunk_strip_$crossing_index $centre_net $above]
  incr crossing_index
  incr buffers
  foreach part [kagera_trunk_split $group $strip_taps] {
    set tap_net [kagera_trunk_buffer $trunk_master clktrunk_strip_tap_$index $crossing_net $part]
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lassign [kagera_trunk_mean $part] x y
    puts [format "trunk: strip tap %s of %d sinks centred at (%.1f, %.1f) um" [$tap_net getName] [llength $part] \
      [expr {$x / $units}] [expr {$y / $units}]]
    incr index
    incr buffers
  }
}

# Place the scheduled groups' tap drivers
# Each group of flow/offsets.csv gets a driver of its own on the trunk net that
# KAGERA_TRUNK_TAP_START names for it, beside that net's driver nearest to the group. Its chain
# is built on its output after the leaf balance (flow/sram_taps.tcl).
set tap_driver_master [$db findMaster $::env(KAGERA_TRUNK_TAP_DRIVER)]
set starts [dict create {*}[string map {: " "} $::env(KAGERA_TRUNK_TAP_START)]]
set offsets_file [open $::env(KAGERA_OFFSETS)]
gets $offsets_file
while {[gets $offsets_file line] >= 0} {
  lassign [split $line ,] group patterns
  if {![dict exists $starts $group]} {
    error "trunk: KAGERA_TRUNK_TAP_START names no trunk net for group $group"
  }
  set points {}
  foreach pattern $patterns {
    foreach inst [get_cells $pattern] {
      lappend points [list {} {*}[[sta::sta_to_db_inst $inst] getLocation]]
    }
  }
  if {![llength $points]} {
    error "trunk: group $group has no instances"
  }
  set start [dict get $starts $group]
  if {![dict exists $level_nets $start]} {
    error "trunk: $start is not a trunk level (root, [join [lrange [dict keys $level_nets] 1 end] {, }])"
  }
  lassign [kagera_trunk_mean $points] group_x group_y
  set best inf
  foreach net [dict get $level_nets $start] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best} {
      set best $distance
      set start_net $net
      set driver_xy [list {} $x $y]
    }
  }
  set driver_net [kagera_trunk_buffer $tap_driver_master clktap_$group $start_net [list $driver_xy]]
  puts [format "trunk: group %s of %d sinks centred at (%.1f, %.1f) um gets clktap_%s on %s, %.1f um away" \
    $group [llength $points] [expr {$group_x / $units}] [expr {$group_y / $units}] $group \
    [$start_net getName] [expr {$best / $units}]]
}
close $offsets_file

# Keep the trunk's inner nets as built
# The tree builder's long-wire repair and the setup repair after it would buffer them as
# ordinary nets, which put a BUFx12f on the centre net and two BUFx2 on a level-1 net, 110 ps
# late, in a first trial. The tap nets stay open to the tree builder.
set kept 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clktrunk_* [[$driver getInst] getName]]} {
    continue
  }
  if {[$net getName] in $tap_nets} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "trunk: $kept inner trunk nets kept from repair"

# Hand the taps to the tree builder in place of core_clk
# The builder then makes only the branches below the taps, and CTS_ARGS is read after this hook.
set arguments $::env(CTS_ARGS)
set position [lsearch -exact $arguments -clk_nets]
if {$position < 0} {
  error "trunk: CTS_ARGS has no -clk_nets"
}
set nets [lindex $arguments [expr {$position + 1}]]
set nets [concat $tap_nets [lsearch -all -inline -not -exact $nets core_clk]]
set ::env(CTS_ARGS) [lreplace $arguments [expr {$position + 1}] [expr {$position + 1}] $nets]
puts "trunk: tree builder on [llength $nets] nets"

# Define the trunk wiring rule
# Double width and spacing on M6 and M7, where the trunk runs, and the clock rule below them.
# flow/cts_finish.tcl puts it on the trunk nets after timing repair.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set width_factor [expr {$name in {M6 M7} ? 2.0 : 1.0}]
  set spacing_factor [expr {$name in {M5 M6 M7} ? 2.0 : 1.0}]
  lappend widths $name [expr {$width_factor * [$layer getWidth] / $units}]
  lappend spacings $name [expr {$spacing_factor * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
puts "trunk: rule clock_trunk, width $widths, spacing $spacings"
