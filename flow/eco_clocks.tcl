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
    if {$driver ne "NULL" && ![string match clktrunk_* [[$driver getInst] getName]]} {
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
        if {$driver ne "NULL" && ![string match clktrunk_* [[$driver getInst] getName]]} {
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
# chain's last two stages take the pair of sizes with the smallest error over both corners. A macro
# has a chain of its own, and a register group shares one.
# The last stage alone moved a chain by about 20 ps, in steps of 5 to 10 ps. On the ECO database of
# run closure_release the Gram macro was left 18.9 ps off (+18.9 ps at SS, -10.1 ps at FF) and the
# correlator group 28 ps off at FF with its last stage already at the slowest size, so the stage
# ahead of it now takes a size too, which doubles the range and gives finer steps. The two
# smallest RVT buffers give a later arrival than the smallest LVT one.
# Sizes move a chain at both corners nearly alike, so they cannot close a gap between its SS and
# FF errors. That gap comes from the delay ratio: on the same database the Gram macro's chain
# scaled from SS to FF by 0.556 and the correlator group's by 0.575, against 0.661 for the register
# mean. An SLVT stage scales by about 0.62 and an LVT one by 0.59 (BUFx12f, Liberty tables), so
# the stages ahead of the last two are also tried in SLVT, all of them or the first half.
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
# Error of a chain against its schedule
# Returns the mean's error at SS and at FF and the worst register's error at either corner. The
# offset check judges each register, so a group whose gate the clock-tree stage split into copies
# is tuned on its worst register and not on its mean alone: on the ECO database of run
# taps_1_1 the correlator group's mean was +6.3 ps off at SS while its lone register on the
# second copy was +19.4 ps off.
proc kagera_chain_error {entry means} {
  # Bring the arrivals up to date after the last swap before reading them
  sta::worst_slack_cmd max
  lassign [dict get $entry schedule] ss_ps ff_ps
  set errors {}
  set worst 0.0
  foreach corner {slow fast} schedule [list $ss_ps $ff_ps] {
    set arrivals {}
    foreach pin [dict get $entry pins] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend arrivals [sta::time_sta_ui [dict get $rising core_clk $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend errors [expr {$mean - [dict get $means $corner] - $schedule}]
    foreach arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - [dict get $means $corner] - $schedule))}]
    }
  }
  lassign $errors error_slow error_fast
  return [list $error_slow $error_fast $worst]
}
# Match the copies of a clock gate
# A register group whose clock gate the clock-tree stage split into copies (flow/sram_taps.tcl)
# shares one chain, which is tuned on the group's mean. Routing moves the copies' arrivals apart
# again, so on the routed parasitics the copies take, one after another and in two passes, the ICG
# size and threshold voltage that give the smallest spread of their registers' mean arrivals over
# both corners.
set gate_masters {}
foreach flavor {L R SL} {
  foreach size {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    set master [$db findMaster ${size}_ASAP7_75t_$flavor]
    if {$master ne "NULL"} {
      lappend gate_masters $master
    }
  }
}
proc kagera_pins_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [sta::time_sta_ui [dict get $rising core_clk $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc kagera_copy_spread {copies} {
  set spread 0.0
  foreach corner {slow fast} {
    set means [lmap entry $copies {kagera_pins_arrival [lindex $entry 1] $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
  }
  return $spread
}
set chain_copies {}
dict for {last_name entry} $chains {
  set by_gate {}
  foreach pin [dict get $entry pins] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend by_gate [[$driver getInst] getName] $pin
    }
  }
  if {[dict size $by_gate] < 2} {
    continue
  }
  set copies [lmap {name pins} $by_gate {list [$block findInst $name] $pins}]
  dict set chain_copies $last_name $copies
  set start_spread [kagera_copy_spread $copies]
  set start_masters [lmap copy_entry $copies {[[lindex $copy_entry 0] getMaster] getName}]
  set spread $start_spread
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach copy_entry $copies {
      set copy [lindex $copy_entry 0]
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
  puts [format "eco clocks: %s copies %s -> %s for %s registers, spread %.1f ps over both corners (was %.1f ps)" \
    $last_name [join $start_masters /] [join [lmap copy_entry $copies {[[lindex $copy_entry 0] getMaster] getName}] /] \
    [join [lmap copy_entry $copies {llength [lindex $copy_entry 1]}] /] $spread $start_spread]
}
set last_sizes {
  BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set ahead_sizes {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
# Add or take out a stage just ahead of a chain's last one
proc kagera_insert_stage {last master name} {
  set block [ord::get_db_block]
  set input_net [[$last findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$last findITerm A] disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  [$last findITerm A] connect $net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc kagera_remove_stage {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$buffer findITerm Y]]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
}

# Search the sizes of one chain
# Every flavor of the stages ahead of the last two is tried with every pair of sizes of the last
# two. The best setting is left in place, and returned with its worst error.
proc kagera_search_chain {entry means last ahead body last_sizes ahead_sizes} {
  set db [ord::get_db]
  set body_masters [lmap stage $body {[$stage getMaster] getName}]
  set half [expr {([llength $body] + 1) / 2}]
  set flavors [list built $body_masters]
  if {[llength $body]} {
    set slvt [lmap master $body_masters {regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL}]
    lappend flavors slvt $slvt half [concat [lrange $slvt 0 [expr {$half - 1}]] [lrange $body_masters $half end]]
  }
  set best_last [[$last getMaster] getName]
  set best_ahead [expr {$ahead eq "" ? "" : [[$ahead getMaster] getName]}]
  set best_flavor built
  set best [lindex [kagera_chain_error $entry $means] 2]
  set tried 1
  foreach {flavor masters} $flavors {
    foreach stage $body master $masters {
      $stage swapMaster [$db findMaster $master]
    }
    foreach ahead_size [expr {$ahead eq "" ? [list ""] : [lsort -unique [concat $best_ahead $ahead_sizes]]}] {
      if {$ahead ne ""} {
        $ahead swapMaster [$db findMaster $ahead_size]
      }
      foreach candidate $last_sizes {
        $last swapMaster [$db findMaster $candidate]
        set error [lindex [kagera_chain_error $entry $means] 2]
        incr tried
        if {$error < $best} {
          set best $error
          set best_last $candidate
          set best_ahead $ahead_size
          set best_flavor $flavor
        }
      }
    }
  }
  foreach stage $body master [dict get $flavors $best_flavor] {
    $stage swapMaster [$db findMaster $master]
  }
  $last swapMaster [$db findMaster $best_last]
  if {$ahead ne ""} {
    $ahead swapMaster [$db findMaster $best_ahead]
  }
  return [list $best $best_flavor $best_ahead $best_last $tried]
}

# Retune every chain
# A chain still over KAGERA_ECO_OFFSET_TARGET after the search gets one, then two, SLVT stages
# ahead of its last one and is searched again, and keeps the count with the smallest error. The
# correlator group's chain was 28 ps early at FF with both of its last stages at the slowest size
# on the ECO database of run closure_release.
set offset_target [expr {double($::env(KAGERA_ECO_OFFSET_TARGET))}]
dict for {last_name entry} $chains {
  set started [clock milliseconds]
  # The register mean moves by well under 0.1 ps with one chain, so it is read once per chain
  set means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
  set last [$block findInst $last_name]
  set ahead [[[$last findITerm A] getNet] getFirstOutput]
  set ahead [expr {$ahead eq "NULL" ? "" : [$ahead getInst]}]
  # A one-stage chain hangs on the shared tap, which stays as it is
  if {$ahead ne "" && ![string match sram_chain_* [$ahead getName]]} {
    set ahead ""
  }
  set body {}
  if {$ahead ne "" && [regexp {^sram_chain_(.*)_([0-9]+)$} [$ahead getName] -> short index]} {
    for {set stage 0} {$stage < $index} {incr stage} {
      lappend body [$block findInst sram_chain_${short}_$stage]
    }
  }
  lassign [kagera_chain_error $entry $means] start_slow start_fast
  set settings {}
  set added {}
  for {set extra 0} {$extra <= 2} {incr extra} {
    if {$extra > 0} {
      if {$ahead eq ""} {
        break
      }
      lappend added [kagera_insert_stage $last BUFx12f_ASAP7_75t_SL ${last_name}_added_$extra]
    }
    set setting [kagera_search_chain $entry $means $last $ahead $body $last_sizes $ahead_sizes]
    lappend settings [list $extra {*}$setting [lmap stage $body {[$stage getMaster] getName}]]
    if {[lindex $setting 0] <= $offset_target} {
      break
    }
  }
  # Keep the stage count with the smallest error
  set chosen [lindex [lsort -real -index 1 $settings] 0]
  lassign $chosen extra best flavor ahead_size last_size tried body_masters
  while {[llength $added] > $extra} {
    kagera_remove_stage [lindex $added end]
    set added [lrange $added 0 end-1]
  }
  foreach stage $body master $body_masters {
    $stage swapMaster [$db findMaster $master]
  }
  if {$ahead ne ""} {
    $ahead swapMaster [$db findMaster $ahead_size]
  }
  $last swapMaster [$db findMaster $last_size]
  lassign [kagera_chain_error $entry $means] error_slow error_fast error
  puts [format "eco clocks: %-28s %3d sinks, %d stages added, body %s, stages ahead %s and last %s, error %+.1f ps at SS and %+.1f ps at FF (was %+.1f and %+.1f) in %.0f s" \
    $last_name [llength [dict get $entry pins]] $extra $flavor [expr {$ahead eq "" ? "(tap)" : $ahead_size}] $last_size \
    $error_slow $error_fast $start_slow $start_fast [expr {([clock milliseconds] - $started) / 1000.0}]]
}
# Match the copies again on the retuned chain
# The retune changes the stages that drive the copies, and with them the copies' arrivals, so each
# copy takes once more, in two passes, the ICG size and threshold voltage that give the smallest
# worst register error of the group, starting from the setting it has.
dict for {last_name copies} $chain_copies {
  set entry [dict get $chains $last_name]
  set means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
  set start_error [lindex [kagera_chain_error $entry $means] 2]
  set start_masters [lmap copy_entry $copies {[[lindex $copy_entry 0] getMaster] getName}]
  set error $start_error
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach copy_entry $copies {
      set copy [lindex $copy_entry 0]
      set best [list [$copy getMaster] $error]
      foreach master $gate_masters {
        $copy swapMaster $master
        set trial [lindex [kagera_chain_error $entry $means] 2]
        if {$trial < [lindex $best 1]} {
          set best [list $master $trial]
        }
      }
      $copy swapMaster [lindex $best 0]
      set error [lindex $best 1]
    }
  }
  lassign [kagera_chain_error $entry $means] error_slow error_fast error
  puts [format "eco clocks: %s copies %s -> %s after the retune, worst register %.1f ps (was %.1f ps), mean %+.1f ps at SS and %+.1f ps at FF" \
    $last_name [join $start_masters /] [join [lmap copy_entry $copies {[[lindex $copy_entry 0] getMaster] getName}] /] \
    $error $start_error $error_slow $error_fast]
}
kagera_report_offsets $::env(KAGERA_OFFSETS)
kagera_report_clocks
