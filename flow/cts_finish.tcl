# Kagera-ORX clock tree completion

source $::env(PROJECT_DIR)/flow/clock_report.tcl

# Read the detached macro list
# The list is kept in the session, and in a file for a rerun of this script on the pre-repair snapshot.
if {![info exists ::kagera_macro_clocks]} {
  set list_file [open $::env(RESULTS_DIR)/4_macro_clocks.txt]
  set ::kagera_macro_clocks [lmap line [split [string trim [read $list_file]] "\n"] {split $line " "}]
  close $list_file
}

# Time against the built tree
# The flow's SDC is read again so that the port budgets refer to a register at the mean arrival.
set ::clock_tree_built 1
source $::env(KAGERA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drop the placement stand-in latency
unset_clock_latency [kagera_scheduled_pins $::env(KAGERA_OFFSETS)]

# Split crowded and stretched clock nets
source $::env(PROJECT_DIR)/flow/clock_slew.tcl

# Balance the leaves
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# Hang the macros on their taps
source $::env(PROJECT_DIR)/flow/sram_taps.tcl

# Report the macro taps
kagera_report_offsets $::env(KAGERA_OFFSETS)
kagera_report_clocks

# Repair setup, then hold, at both corners
report_worst_slack -max
report_worst_slack -min
report_tns
repair_timing_helper -setup -repair_tns $::env(KAGERA_CTS_TNS_PERCENT)
repair_timing_helper -hold

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Route clock nets on the double rule
# The rule goes on after repair, because the resizer stops on nets that carry one (ODB-0445).
assign_ndr -ndr clock_double -all_clocks
if {$::env(KAGERA_CLOCK_TRUNK)} {
  set trunk_nets [lsearch -all -inline [lmap net [[ord::get_db_block] getNets] {$net getName}] clktrunk_*]
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "cts: rule clock_trunk on [llength $trunk_nets] trunk nets"
}

# Report the result
report_worst_slack -max
report_worst_slack -min
report_tns
kagera_report_offsets $::env(KAGERA_OFFSETS)
kagera_report_clocks
kagera_report_trunk
kagera_report_cells
