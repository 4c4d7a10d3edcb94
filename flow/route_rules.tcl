# Kagera-ORX clock wiring rule before routing

# Take the wire RC from the sign-off extraction
source $::env(PROJECT_DIR)/flow/rc_signoff.tcl

# Read the constraints again
# The port budgets count from the register nearest the mean clock arrival, and the SDC written at
# the clock tree keeps the register chosen there. In run closure_margins that hid the coef_ready
# paths from the repair at global route, and sign-off read them at -21.3 ps on the routed design.
set ::clock_tree_built 1
source $::env(KAGERA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Route the trunk on its own layers first
# The global router takes one layer range for every non-leaf clock net, and the block keeps the
# range of the floorplan, M4 to M7, where the trunk ran mostly on M4 and M5. M6 and M7 for every
# non-leaf clock net overflowed on the leaf balance's delay buffers. The trunk's nets are
# therefore routed alone on KAGERA_TRUNK_LAYERS and held as special nets through the full route,
# which keeps their guides in the block for the detailed router. The stage's own timing then
# reads the trunk without wire, because the router keeps the routes of its last call only.
set block [ord::get_db_block]
set ::kagera_trunk_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clktrunk_* [[$driver getInst] getName]]} {
    lappend ::kagera_trunk_nets $net
  }
}
if {[llength $::kagera_trunk_nets]} {
  set clock_low [$block getMinLayerForClock]
  set clock_high [$block getMaxLayerForClock]
  set_routing_layers -clock $::env(KAGERA_TRUNK_LAYERS)
  foreach net $::kagera_trunk_nets {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 30
  $block setMinLayerForClock $clock_low
  $block setMaxLayerForClock $clock_high
  set others 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $::kagera_trunk_nets} {
      continue
    }
    grt::add_net_to_route $net
    incr others
  }
  foreach net $::kagera_trunk_nets {
    $net setSpecial
  }
  rename global_route kagera_global_route
  proc global_route {args} {
    set result [uplevel 1 [list kagera_global_route {*}$args]]
    foreach net $::kagera_trunk_nets {
      $net clearSpecial
    }
    return $result
  }
  puts "route rules: [llength $::kagera_trunk_nets] trunk nets routed on $::env(KAGERA_TRUNK_LAYERS), $others nets left to the full route"
}

# Narrow the clock rule to spacing on M5 to M7
# Double-width clock wires on the pin layers merged with the cells' pin shapes into shapes that
# break the kit's rectangle-only rule, about 19,000 times on M2 after two router passes. The rule
# keeps double spacing where the tree runs and the kit's own width and spacing below M5.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} {
  error "route rules: no clock_double rule in the database"
}
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    continue
  }
  $layer_rule setWidth [$layer getWidth]
  if {$name in {M5 M6 M7}} {
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  } else {
    $layer_rule setSpacing [$layer getSpacing]
  }
  puts [format "route rules: clock_double %s width %.3f spacing %.3f" $name \
    [expr {[$layer_rule getWidth] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$layer_rule getSpacing] / double([$block getDbUnitsPerMicron])}]]
}
