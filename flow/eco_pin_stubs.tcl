# Kagera-ORX ECO: kept wires that meet a pin on a gcell line away from its access points
#
# The detailed router splits each pass into workers whose edges lie on the gcell grid. A worker
# that finds the end of a net's wire on one of the net's pin shapes inside its box takes that pin,
# and stops with DRT-1231 ("Pin ... does not have access point") when none of the pin's access
# points lies inside the same box. The base route leaves such wire ends where one of its own
# workers ended: a stub of a few nanometres that runs from the access point to the gcell line, on
# a pin shape that crosses the line (in run closure_strip, net19886 reaches
# u_aligner.product_i_carry[1][53]$_DFF_P_/SE with M2 (128817, 5355) to (128820, 5355), on the
# pin's M2 bar from x = 127.813 to 128.831 um, and 128.820 um is a gcell line). The ECO's
# incremental route keeps these wires, and a worker whose edge is that line stopped it there.
#
# kagera_pin_stub_nets returns each routed signal net with a wire point (a path point or a via's
# end) that lies on a gcell line and on a pin shape of the same net, on the same layer, while
# every preferred access point of that pin stands off the line, with the pin and point found.
# Freeing those nets lets the router reach the pins again from their access points.

proc kagera_pin_stub_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # The wire's points on a gcell line, by layer
    set points {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layers {}
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
          || $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          set layers [list [$layer getName]]
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      if {[llength $layers] == 0} {
        continue
      }
      lassign [$decoder getPoint] px py
      set on_x [expr {[lsearch -exact -integer -sorted $grid_x $px] >= 0}]
      set on_y [expr {[lsearch -exact -integer -sorted $grid_y $py] >= 0}]
      if {!$on_x && !$on_y} {
        continue
      }
      foreach layer $layers {
        lappend points [list $layer $px $py $on_x $on_y]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    # Pins of standard cells on the net, their shapes and preferred access points
    set hit ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] ox oy
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      # Access points are kept relative to the instance's origin in its orientation.
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ax ay
        lappend aps [list [expr {$ox + $ax}] [expr {$oy + $ay}]]
      }
      if {[llength $aps] == 0} {
        continue
      }
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set x1 [$box xMin]
          set x2 [$box xMax]
          set y1 [$box yMin]
          set y2 [$box yMax]
          switch $orient {
            R0 {}
            MX {
              lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            MY {
              lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            R180 {
              lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
              lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            default {
              error "eco pin stubs: orientation $orient of [$inst getName] is not handled"
            }
          }
          lappend shapes [list [$layer getName] [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
        }
      }
      foreach point $points {
        lassign $point layer px py on_x on_y
        set on_pin 0
        foreach shape $shapes {
          lassign $shape shape_layer x1 y1 x2 y2
          if {$shape_layer eq $layer && $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        # A worker edge on the line takes the point and leaves out every access point off it.
        set apart 1
        foreach ap $aps {
          lassign $ap ax ay
          if {!(($on_x && $ax != $px) || ($on_y && $ay != $py))} {
            set apart 0
            break
          }
        }
        if {$apart} {
          set hit "[$iterm getName] at ($px, $py) on $layer"
          break
        }
      }
      if {$hit ne ""} {
        break
      }
    }
    if {$hit ne ""} {
      lappend found [list $net $hit]
    }
  }
  return $found
}
