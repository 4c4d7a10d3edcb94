# Kagera-ORX routed ECO

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KAGERA_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/rc_signoff.tcl
source $::env(PROJECT_DIR)/flow/final_layers.tcl
puts "eco: loaded $::env(KAGERA_ECO_INPUT)"

# Read parasitics per corner
# Without a SPEF the timing comes from the global-route estimate that the edits use anyway.
set spef_read 0
foreach corner {slow fast} {
  set spef $::env(KAGERA_ECO_SPEF_[string toupper $corner])
  if {$spef ne ""} {
    read_spef -corner $corner $spef
    incr spef_read
  }
}

# Read the constraints against these parasitics
# The port budgets count from the register nearest the mean clock arrival. The written SDC of the
# routed design keeps the register chosen at the clock tree, so with the sign-off parasitics the
# ECO read coef_ready at -10.0 ps where sign-off, which chooses afresh, read -21.3 ps (run
# closure_margins). The flow's constraints are sourced again here, as sign-off reads them.
set ::clock_tree_built 1
source $::env(KAGERA_FLOW_SDC)
set_propagated_clock [all_clocks]
if {!$spef_read} {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every instance's place and master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Keep the trunk and the tap drivers
# They were sized with the trunk before the leaf balance, which counted on their delays.
set trunk_cells [get_cells -quiet {clktrunk_* clktap_*}]
if {[llength $trunk_cells]} {
  set_dont_touch $trunk_cells
}
puts "eco: [llength $trunk_cells] trunk and tap drivers kept"

# Open the routing for edits
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Buffer the scan outputs
# Stitching connects each scan_out port straight to a chain's last register.
set db [ord::get_db]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  puts "eco: [$bterm getName] buffered"
}

# Repair clock slew and retune the SRAM chains
source $::env(PROJECT_DIR)/flow/eco_clocks.tcl

# Repair slew on estimated wires
# Without estimated parasitics repair_design judges every net by the wire-load model (EST-0027),
# which left long nets driven by small cells over the slew limit in run layout_eco (up to 939 ps
# at SS). With the placement estimate loaded it buffers them; the extracted parasitics are then
# read again for the nets that are unchanged, and new nets keep the estimate.
# The test ports are held by case analysis, and the resizer leaves constant nets alone, so the
# inverted test_mode net (an INVx1 driving 13 pins over 180 um, 939 ps at SS) stayed over the
# limit in both modes. The holds are lifted for this repair only.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
# The placement estimate reads below the extracted slew of wide nets: two nets of 66 and 103 pins,
# at 356 and 342 ps on the extracted parasitics, were not repaired on the estimate without a
# margin.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $held_ports
foreach corner {slow fast} {
  set spef $::env(KAGERA_ECO_SPEF_[string toupper $corner])
  if {$spef ne ""} {
    read_spef -corner $corner $spef
  }
}
# Size the drivers of signal nets over the slew threshold on the sign-off parasitics
# The placement estimate also reads below the extracted slew of long two-pin nets: on the routed
# base database of run closure_fanout, place15026/A (74 um from an AND3x1) read 214 ps on the
# estimate and 346 ps on the sign-off parasitics at SS, so repair_design left it, and it stayed
# the one signal pin over the 320 ps limit at sign-off. Each driver of an input pin over
# KAGERA_ECO_SIGNAL_SLEW_SS on these parasitics takes the smallest stronger cell of its own kind
# and threshold voltage that brings all its net's pins under the threshold, or the strongest.
# Sizing needs no new global route; clock nets are left to flow/eco_clocks.tcl.
set signal_slew_limit [expr {double($::env(KAGERA_ECO_SIGNAL_SLEW_SS))}]
proc kagera_net_slew {pin} {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
set slew_drivers {}
set port_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $signal_slew_limit} {
    continue
  }
  if {[sta::is_clock $pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    incr port_pins
    continue
  }
  dict set slew_drivers [[$driver getInst] getName] $pin
}
puts "eco: $port_pins pins over the slew threshold on nets driven by ports, left to the port buffers"
set slew_sized 0
dict for {name pin} $slew_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set start [kagera_net_slew $pin]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind drive flavor]} {
    puts [format "eco: %s (%s) has no size ladder, %.1f ps left" $name $master $start]
    continue
  }
  set ladder {}
  set pattern [format {^%sx([0-9]+)f?_ASAP7_75t_%s$} $kind $flavor]
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavor] {
    set cell_name [get_property $cell name]
    if {[regexp $pattern $cell_name -> size] && $size > $drive} {
      lappend ladder [list $size $cell_name]
    }
  }
  set final $master
  set slew $start
  foreach step [lsort -integer -index 0 -unique $ladder] {
    if {![$inst swapMaster [$db findMaster [lindex $step 1]]]} {
      continue
    }
    set final [lindex $step 1]
    set slew [kagera_net_slew $pin]
    if {$slew <= $signal_slew_limit} {
      break
    }
  }
  if {$final ne $master} {
    incr slew_sized
  }
  puts [format "eco: %s %s -> %s, net slew %.1f -> %.1f ps at SS" $name $master $final $start $slew]
}
puts "eco: $slew_sized drivers sized for slew on the sign-off parasitics"
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold
# The setup margin covers the rerouting of the changed nets: with none, run layout_eco repaired
# to +0.33 ps and sign-off read -22.1 ps on the routed result.
# Setup is repaired by sizing and Vt swaps only. A new buffer needs the net's global route, and
# on the routed design the resizer could not build one (RSZ-0074 on net _064068_, run
# closure_margins), so buffering, cloning and buffer removal are left out.
set ::env(SETUP_SLACK_MARGIN) $::env(KAGERA_ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(KAGERA_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
# Hold is repaired to its own margin. The routed base database of run closure_margins met hold at
# every corner on its sign-off parasitics (worst +1.7 ps at FF), and a repair to the base flow's
# 12 ps inserted about 430 buffers, whose legalization and reroute freed 19,547 nets. The ECO's
# margin covers the 4 to 6 ps by which hold inside a block reads worse in flat timing at the top
# (the sign-off tool's closing guide, ASAP7 at size).
set ::env(HOLD_SLACK_MARGIN) $::env(KAGERA_ECO_HOLD_MARGIN)
repair_timing_helper -hold

# Legalize the new and resized cells
# Unchanged cells are locked, so that only new and resized cells move. New and resized cells keep
# a site free on each side: in run layout_margin a scan input beside a new hold buffer lost its
# access point (DRT-1231) while the rest of the block was left as routed.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend padded [$inst getName]
  }
}
puts "eco: [llength $padded] new or resized cells to legalize"
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new, resized or moved cells"

# Index the cells by location
set bin 5000
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}

# Free the wires of every changed cell and of its neighbours
# The pins beside a new or resized cell can lose their access points, and the router then stops
# (DRT-1231) on nets that were not touched, so their wires are freed too.
set reach 1000
set freed_cells {}
foreach inst $changed {
  dict set freed_cells [$inst getName] $inst
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high && [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
          dict set freed_cells [$other getName] $other
        }
      }
    }
  }
}
set touched {}
dict for {name inst} $freed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets of [dict size $freed_cells] cells rerouted"

# Close the incremental global route and save for the detailed route
# The detailed route runs in a process of its own (flow/eco_route.tcl), on this database. In run
# closure_eco6 the incremental route of 4,928 freed nets ended with local overflow (GRT-0116), so
# the overflow is left to the detailed route, whose stage fails on any marker. In incremental mode
# the router writes no region report, only its warning.
set congestion_file [file rootname $::env(KAGERA_ECO_PLACED)]_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  set regions [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "eco: $regions congested regions after the incremental global route ($congestion_file)"
} else {
  puts "eco: no congestion report from the incremental global route, which warns with GRT-0115 on overflow"
}
set list_file [open [file rootname $::env(KAGERA_ECO_PLACED)]_changed.txt w]
foreach inst $changed {
  puts $list_file [$inst getName]
}
close $list_file
write_db $::env(KAGERA_ECO_PLACED)
write_sdc -no_timestamp [file rootname $::env(KAGERA_ECO_PLACED)].sdc
puts "eco: wrote $::env(KAGERA_ECO_PLACED)"
