# Kagera-ORX clock repair on the routed design

source $::env(PROJECT_DIR)/flow/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Load the arrival helpers
# The written SDC of the routed design no longer sources them.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Upsize clock drivers over the slew limit
# The limit is 60 ps at TT. With the slow corner's parasitics loaded, a clock pin read 1.16 times
# its TT slew in run layout_first, so drivers of pins over the SS threshold grow one size a round.
set slew_limit [expr {double($::env(KAGERA_ECO_CLOCK_SLEW_SS))}]
set ladders {
  {BUFx2 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc kagera_next_size {master ladders} {
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} $master -> size flavor]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavor
    }
  }
  return ""
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] $slew
    }
  }
  if {![dict size $drivers]} {
    break
  }
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set next [kagera_next_size [[$inst getMaster] getName] $ladders]
    if {$next eq ""} {
      puts [format "eco clocks: %s at the largest size, %.1f ps at SS" $name $slew]
      continue
    }
    $inst swapMaster [$db findMaster $next]
    incr upsized
  }
}
puts "eco clocks: $upsized clock drivers upsized"

# Pull in the latest registers
# Sign-off judges core_clk skew over every register outside the scheduled sinks. On the ECO
# database of run closure_fanout the latest registers came 40 ps later than the clock-tree
# estimate and the earliest 12 ps later, so skew grew from 56.1 to 93.9 ps at SS. While skew at
# either corner is over KAGERA_ECO_SKEW_TARGET, the leaf drivers of the registers later than the
# earliest one plus that target grow one size a round. A round that does not lower the skew is
# undone.
proc kagera_core_skew {scheduled target} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach pin $scheduled {
    dict unset arrivals $pin
  }
  set worst 0.0
  set late {}
  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin values} $arrivals {
      lappend times [sta::time_sta_ui [dict get $values $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set worst [expr {max($worst, $high - $low)}]
    puts [format "eco clocks: core_clk %-4s %5d registers, arrival %.1f to %.1f ps, skew %.1f ps" \
      $corner [llength $times] $low $high [expr {$high - $low}]]
    if {$high - $low <= $target} {
      continue
    }
    dict for {pin values} $arrivals {
      if {[sta::time_sta_ui [dict get $values $corner]] > $low + $target} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set late [[$driver getInst] getName] 1
        }
      }
    }
  }
  return [list $worst [dict keys $late]]
}
set skew_target [expr {double($::env(KAGERA_ECO_SKEW_TARGET))}]
set scheduled [kagera_scheduled_pins $::env(KAGERA_OFFSETS)]
lassign [kagera_core_skew $scheduled $skew_target] skew late_drivers
for {set round 0} {$round < 3 && $skew > $skew_target} {incr round} {
  set swapped {}
  foreach name $late_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set next [kagera_next_size $master $ladders]
    if {$next ne ""} {
      $inst swapMaster [$db findMaster $next]
      lappend swapped [list $inst $master]
    }
  }
  if {![llength $swapped]} {
    puts "eco clocks: the late registers' drivers are at their largest size"
    break
  }
  lassign [kagera_core_skew $scheduled $skew_target] new_skew new_drivers
  if {$new_skew >= $skew} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts [format "eco clocks: round %d upsized %d drivers for %.1f ps of skew, not lower, undone" \
      $round [llength $swapped] $new_skew]
    break
  }
  puts [format "eco clocks: round %d upsized %d late drivers, skew %.1f -> %.1f ps" \
    $round [llength $swapped] $skew $new_skew]
  set skew $new_skew
  set late_drivers $new_drivers
}

# Retune the chains
# After routing the chains' arrivals differ from the placement estimate that set them. Each
# chain's last stage takes the size with the smallest error over both corners. A macro has a
# chain of its own, and a register group shares one.
# The two smallest RVT buffers give a later arrival than the smallest LVT one. The correlator
# group's chain already ended on a BUFx2 at the clock tree of run closure_release and was still
# 15.4 ps early at FF, so its error can only fall with a slower last stage.
set chains {}
set offsets_file [open $::env(KAGERA_OFFSETS)]
gets $offsets_file
while {[gets $offsets_file line] >= 0} {
  lassign [split $line ,] group sinks path ss_ps ff_ps
  foreach pattern $sinks {
    foreach inst [get_cells $pattern] {
      set pin [get_pins -of_objects $inst -filter is_clock]
      set last [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      if {[string match ICG* [[$last getMaster] getName]]} {
        set last [[[[$last findITerm CLK] getNet] getFirstOutput] getInst]
      }
      if {![string match sram_chain_* [$last getName]]} {
        error "eco clocks: [get_full_name $pin] is scheduled in group $group but hangs on [$last getName], not on a chain"
      }
      set name [$last getName]
      if {![dict exists $chains $name]} {
        dict set chains $name [dict create schedule [list $ss_ps $ff_ps] pins {}]
      }
      dict set chains $name pins [linsert [dict get $chains $name pins] end $pin]
    }
  }
}
close $offsets_file
proc kagera_chain_error {entry} {
  # Bring the arrivals up to date after the last swap before reading them
  sta::worst_slack_cmd max
  lassign [dict get $entry schedule] ss_ps ff_ps
  set errors {}
  foreach corner {slow fast} schedule [list $ss_ps $ff_ps] {
    set total 0.0
    foreach pin [dict get $entry pins] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set total [expr {$total + [sta::time_sta_ui [dict get $rising core_clk $corner]]}]
    }
    set mean [expr {$total / [llength [dict get $entry pins]]}]
    lappend errors [expr {$mean - [mean_clock_arrival core_clk $corner] - $schedule}]
  }
  lassign $errors error_slow error_fast
  return [list $error_slow $error_fast [expr {max(abs($error_slow), abs($error_fast))}]]
}
dict for {last_name entry} $chains {
  set last [$block findInst $last_name]
  set best_size [[$last getMaster] getName]
  set best [lindex [kagera_chain_error $entry] 2]
  set start $best
  set candidates {
    BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  }
  foreach candidate $candidates {
    $last swapMaster [$db findMaster $candidate]
    set error [lindex [kagera_chain_error $entry] 2]
    if {$error < $best} {
      set best $error
      set best_size $candidate
    }
  }
  $last swapMaster [$db findMaster $best_size]
  puts [format "eco clocks: %-28s %3d sinks, last stage %s, worst error %.1f ps (was %.1f)" $last_name \
    [llength [dict get $entry pins]] $best_size $best $start]
}
kagera_report_offsets $::env(KAGERA_OFFSETS)
kagera_report_clocks
