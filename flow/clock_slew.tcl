# Kagera-ORX clock slew repair

# The tree builder clusters leaf gates two dozen to a buffer over about 50 um, and it can leave
# a few registers far from their buffer, with a dummy load beside the buffer. Both gave clock
# pins 70 to 87 ps of slew at TT against the 60 ps limit. Crowded buffers are split here, and
# distant registers get a buffer of their own, before the leaf balance measures the arrivals.

set block [ord::get_db_block]
set db [ord::get_db]
set split_gates [expr {int($::env(KAGERA_CLOCK_SPLIT_GATES))}]
set reach [expr {int(1000 * $::env(KAGERA_CLOCK_REACH))}]

proc kagera_is_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}

proc kagera_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc kagera_new_driver {master name input_net loads location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect the clock buffers
# The trunk and the tap drivers keep the places and sizes that the trunk gave them, so that the
# strip taps are not repeated again after their crossing.
set clock_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_buffers $inst
  }
}

# Repeat tree nets that span the macro row
# The builder can drive leaf buffers in the south strip from a buffer above the macro row, on one
# net that also feeds the engine. In run closure_release clkbuf_3_4_0 at (250.1, 103.4) um fed five
# strip leaf buffers 90 um below it on a 70 fF net, whose far end read 328 ps of slew and 98 ps of
# wire delay at SS on the sign-off parasitics, and these set the worst insertion, skew and port skew.
# The strip loads of such a net move to a repeater at their centre, so the long wire carries one pin.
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
  error "clock slew: no macro row in the south half"
}
set repeated 0
foreach inst $clock_buffers {
  lassign [$inst getLocation] driver_x driver_y
  if {$driver_y < $row_top} {
    continue
  }
  set output [$inst findITerm Y]
  set strip_loads {}
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && [lindex [[$load getInst] getLocation] 1] < $row_bottom} {
      lappend strip_loads $load
    }
  }
  if {![llength $strip_loads]} {
    continue
  }
  kagera_new_driver [$db findMaster BUFx16f_ASAP7_75t_L] clkstrip_repeat_$repeated [$output getNet] $strip_loads \
    [kagera_centroid $strip_loads]
  puts "clock slew: [llength $strip_loads] strip loads of [[$output getNet] getName] moved to a repeater at their centre"
  incr repeated
}
puts "clock slew: $repeated repeaters for tree nets across the macro row"

# Split crowded leaf buffers
# Gates are divided along the wider side of their spread, and the second half gets a copy of the
# buffer at its centre.
set split 0
foreach inst $clock_buffers {
  set output [$inst findITerm Y]
  set loads {}
  set gates 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    lappend loads $load
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates < $split_gates} {
    continue
  }
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $ordered] / 2}]
  set first [lrange $ordered 0 [expr {$half - 1}]]
  set second [lrange $ordered $half end]
  set input_net [[$inst findITerm A] getNet]
  kagera_new_driver [$inst getMaster] clkslew_split_$split $input_net $second [kagera_centroid $second]
  $inst setLocation {*}[kagera_centroid $first]
  incr split
}
puts "clock slew: $split crowded leaf buffers split in two"

# Buffer distant registers
set reached 0
foreach inst $clock_buffers {
  set output [$inst findITerm Y]
  lassign [$inst getLocation] driver_x driver_y
  set distant {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output || ![kagera_is_register [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} {
      lappend distant $load
    }
  }
  if {![llength $distant]} {
    continue
  }
  kagera_new_driver [$db findMaster BUFx6f_ASAP7_75t_L] clkslew_reach_$reached [$output getNet] $distant [kagera_centroid $distant]
  puts "clock slew: [llength $distant] registers of [[$output getNet] getName] buffered at their centre"
  incr reached
}
puts "clock slew: $reached buffers for distant registers"
estimate_parasitics -placement

# Report the worst clock pins
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
foreach entry [lrange $slews 0 4] {
  puts [format "clock slew: %-60s %6.1f ps at SS" {*}$entry]
}
