# Kagera-ORX clock tree preparation

# Take the wire RC from the sign-off extraction
# flow/rc_signoff.tcl holds each layer's RC fitted to the sign-off SPEF of a routed design.
source $::env(PROJECT_DIR)/flow/rc_signoff.tcl

# Estimate clock wires on their routing layers
# The clock RC applies to non-leaf clock nets only; leaf nets into registers and gates take the
# signal estimate. The trunk routes on M6 and M7 (flow/route_rules.tcl), and the tool's branches
# on M4 and M5, which this estimate reads about 3 ps early per branch level. The platform's clock
# wire RC (51 ohm/um) is far above either.
if {$::env(KAGERA_CLOCK_TRUNK)} {
  set_wire_rc -clock -layers {M6 M7}
  puts "cts: non-leaf clock wire RC from M6 and M7"
} else {
  set_wire_rc -clock -layer M5
  puts "cts: non-leaf clock wire RC from M5"
}

# Define the clock wiring rule
# Double spacing on the tree's layers only; flow/route_rules.tcl explains the width.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set factor [expr {$name in {M5 M6 M7} ? 2.0 : 1.0}]
  lappend widths $name [expr {double([$layer getWidth]) / $units}]
  lappend spacings $name [expr {$factor * [$layer getSpacing] / $units}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
puts "cts: rule clock_double, width $widths, spacing $spacings"

# Detach the SRAM clock pins
# The tree builder would put the 11 macros on a tree of their own with its own insertion
# delay. They are taken off core_clk here and hung on chosen taps once the register tree exists.
set ::kagera_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is not connected"
  }
  lappend ::kagera_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::kagera_macro_clocks] != 11} {
  error "cts: expected 11 SRAM clock pins, found [llength $::kagera_macro_clocks]"
}
set list_file [open $::env(RESULTS_DIR)/4_macro_clocks.txt w]
foreach entry $::kagera_macro_clocks {
  puts $list_file [join $entry " "]
}
close $list_file
puts "cts: detached [llength $::kagera_macro_clocks] SRAM clock pins from [lsort -unique [lmap entry $::kagera_macro_clocks {lindex $entry 1}]]"

# Clock gates at the leaves
source $::env(PROJECT_DIR)/flow/clock_gates.tcl

# Buffer the test ports
# buffer_ports skips inputs under case analysis, so test_mode reached the routed design as a bare
# port net, and its inverted copy (an INVx1 on 13 pins over 180 um) stayed at 939 ps at SS.
set block [ord::get_db_block]
foreach name {test_mode scan_en} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "cts: $name already buffered"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {[$box yMin] / double($units) - 1.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name ${name}_port_buffer -net_name ${name}_core
  puts "cts: $name buffered ahead of [llength $loads] loads"
}

# Buffer the wider enable nets and the test nets, and legalize before the tree
# test_mode is held by case analysis, and the resizer skips constant nets, so the hold is lifted
# for this repair. The slew margin covers wide nets that the placement estimate reads kinder
# than extraction (two of 66 and 103 pins read 342 and 356 ps at SS after routing).
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement

# Build the core_clk trunk
if {$::env(KAGERA_CLOCK_TRUNK)} {
  source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
}
