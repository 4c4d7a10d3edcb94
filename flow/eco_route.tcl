# Kagera-ORX ECO detailed route

source $::env(SCRIPTS_DIR)/util.tcl

# Load the legalized ECO
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KAGERA_ECO_PLACED)
read_sdc [file rootname $::env(KAGERA_ECO_PLACED)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/rc_signoff.tcl
source $::env(PROJECT_DIR)/flow/final_layers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Free kept wires that end on a pin at a gcell line away from its access points
# Such a wire end, left by a worker edge of the base route, stopped the ECO's route with DRT-1231
# in runs closure_release and closure_strip (flow/eco_pin_stubs.tcl gives the cause). The nets
# keep their guides and are routed again from the pins' access points.
source $::env(PROJECT_DIR)/flow/eco_pin_stubs.tcl
set stub_nets [kagera_pin_stub_nets $block]
foreach entry $stub_nets {
  lassign $entry net where
  puts "eco route: [$net getName] meets $where"
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: [llength $stub_nets] nets freed for wire ends on a gcell line away from a pin's access points"

# Free the wires around pins that the router still named without access point
# A pin named by DRT-1231 in an earlier attempt gets every net of the cells within 3 um freed,
# each keeping its guides.
set blocked_file $::env(KAGERA_ECO_BLOCKED_PINS)
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set reach [expr {3 * $units}]
  set freed {}
  foreach pin_name $pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name for blocked pin $pin_name"
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    set neighbours {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
        continue
      }
      lappend neighbours "[$other getName] ([[$other getMaster] getName])"
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set freed [$net getName] $net
        }
      }
    }
    puts "eco route: $pin_name had no access point; cells within 3 um: [join $neighbours {, }]"
  }
  dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: [dict size $freed] more nets freed around [llength $pins] pins"
}

# Free every signal wire on the last attempt
# In run closure_margins the router stopped twice in its third pass (DRT-1231), each time on a
# pin with no changed cell beside it (u_cholesky.pivot_value[43]/SI, then
# u_control.u_sequencer.pass_lag_o[11]/D). The last attempt therefore routes every signal net
# again on the kept guides, in this new process, as the base route does.
if {$::env(KAGERA_ECO_FULL_REROUTE)} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco route: every signal wire freed ($count nets)"
}

# Route the freed nets
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Count the router's markers
# The report lists one violation per marker, and a clean route leaves it empty.
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "eco route: $markers router markers"
if {$markers > 0} {
  error "eco route: $markers router markers left, see $drc_report"
}

# Refill and reconnect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report and save
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(KAGERA_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(KAGERA_ECO_OUTPUT)].sdc
file copy -force [file rootname $::env(KAGERA_ECO_OUTPUT)].sdc [file join [file dirname $::env(KAGERA_ECO_OUTPUT)] 6_final.sdc]
puts "eco route: wrote $::env(KAGERA_ECO_OUTPUT)"
