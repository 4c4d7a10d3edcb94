# Kagera-ORX clock and cell report

# Report tree arrivals per domain
# Macros are scheduled sinks and are left out of insertion and skew.
proc kagera_report_clocks {} {
  set corners $::env(CORNERS)
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    foreach corner $corners {
      set times {}
      dict for {pin values} $pins {
        if {[dict exists $values $corner]} {
          lappend times [sta::time_sta_ui [dict get $values $corner]]
        }
      }
      if {![llength $times]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %-8s %-4s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
        $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# List the clock pins of the scheduled sinks
proc kagera_scheduled_pins {offsets_file} {
  set pins {}
  set file [open $offsets_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] group sinks
    foreach pattern $sinks {
      foreach inst [get_cells $pattern] {
        lappend pins {*}[get_pins -of_objects $inst -filter is_clock]
      }
    }
  }
  close $file
  return $pins
}

# Report each scheduled offset
proc kagera_report_offsets {offsets_file} {
  set corners $::env(CORNERS)
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival core_clk $corner]
  }
  set file [open $offsets_file]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] group sinks path ss_ps ff_ps
    set schedule [dict create slow $ss_ps fast $ff_ps]
    foreach pattern $sinks {
      foreach inst [get_cells $pattern] {
        set pin [get_pins -of_objects $inst -filter is_clock]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set fields {}
        foreach corner $corners {
          set arrival [sta::time_sta_ui [dict get $rising core_clk $corner]]
          set offset [expr {$arrival - $mean($corner)}]
          set error [expr {$offset - [dict get $schedule $corner]}]
          set worst [expr {max($worst, abs($error))}]
          lappend fields [format "%s arrival %6.1f offset %6.1f (schedule %4d, error %+5.1f)" \
            $corner $arrival $offset [dict get $schedule $corner] $error]
        }
        puts [format "offset: %-10s %-28s %s" $group [get_full_name $inst] [join $fields "  "]]
      }
    }
  }
  close $file
  puts [format "offset: worst error %.1f ps, limit 15 ps" $worst]
  return $worst
}

# Report hold buffers and the SLVT share
proc kagera_report_cells {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_count 0
  set hold_area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "cells: %d standard cells, %.1f um2" $cells $area]
  puts [format "cells: hold buffers %d, %.1f um2, %.2f%% of standard-cell area (limit 10%%)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
  puts [format "cells: SLVT %d, %.1f%% of cells (limit 32%%)" $slvt [expr {100.0 * $slvt / $cells}]]
}

# Report the trunk's stage arrivals
proc kagera_report_trunk {} {
  sta::worst_slack_cmd max
  foreach inst [lsort [get_cells -quiet {clktrunk_* clktap_*}]] {
    set pin [get_pins [get_full_name $inst]/Y]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising core_clk]} {
      continue
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "trunk: %-28s %-22s (%6.1f, %6.1f) um, output %6.1f ps at SS, %6.1f ps at FF" \
      [get_full_name $inst] [get_property $inst ref_name] [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [sta::time_sta_ui [dict get $rising core_clk slow]] [sta::time_sta_ui [dict get $rising core_clk fast]]]
  }
}
