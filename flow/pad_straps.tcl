# north and south supply pads
# pdngen joins the west and east supply pads to the core ring, whose sides there run on TopMetal1, with
# TopMetal2 straps. On the north and south sides the ring runs on TopMetal2 and the pads' own rails on
# TopMetal1, so each pad gets a strap on the layer that crosses only the other net's shapes: the VDD pads,
# whose rail lies farther from the core, a TopMetal2 strap from the rail's own TopMetal2 shape across the
# VSS rail to the outer (VDD) band; the VSS pads a TopMetal1 strap that continues their rail across the
# outer band to the inner (VSS) band, joined there by TopVia2 cuts. Strap widths leave 2 um to every shape
# of the other net on their layer.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer(1) [$tech findLayer TopMetal1]
set layer(2) [$tech findLayer TopMetal2]
set cut_via [$tech findVia TopVia2EWNS]
set clearance [expr {2 * $dbu}]
set core [$block getCoreArea]

proc box_list {net layer_object} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer_object} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# pin shapes of an instance on one layer, in die coordinates, for the orientations of the north and south
# rows
proc pin_boxes {inst pin layer_object} {
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] bx0 by0 bx1 by1
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer_object} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      switch $orient {
        R0 { lappend boxes [list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]] }
        MX { lappend boxes [list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}]] }
        MY { lappend boxes [list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}]] }
        R180 { lappend boxes [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
        default { error "[$inst getName]: orientation $orient is not one of a north or south pad" }
      }
    }
  }
  return $boxes
}

# a top-metal shape wider than 30 um needs slits (rule Slt.c), so a strap is drawn as fingers of at most
# 25 um with 5 um between them.
proc fingers {x0 x1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set most [expr {25 * $dbu}]
  set gap [expr {5 * $dbu}]
  set count [expr {int(ceil(double($x1 - $x0 + $gap) / ($most + $gap)))}]
  # finger edges stay on the manufacturing grid; the last finger takes the remainder up to x1
  set width [expr {($x1 - $x0 - ($count - 1) * $gap) / $count / $grid * $grid}]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    set left [expr {$x0 + $i * ($width + $gap)}]
    lappend edges $left [expr {$i == $count - 1 ? $x1 : $left + $width}]
  }
  return $edges
}

# parts of the span x0..x1 that keep the clearance to every box that overlaps y0..y1
proc free_spans {x0 x1 y0 y1 blocking clearance} {
  set spans [list [list $x0 $x1]]
  foreach box $blocking {
    lassign $box bx0 by0 bx1 by1
    if {$by1 + $clearance <= $y0 || $by0 - $clearance >= $y1} continue
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 + $clearance <= $s0 || $bx0 - $clearance >= $s1} {
        lappend next $span
        continue
      }
      if {$bx0 - $clearance > $s0} {
        lappend next [list $s0 [expr {$bx0 - $clearance}]]
      }
      if {$bx1 + $clearance < $s1} {
        lappend next [list [expr {$bx1 + $clearance}] $s1]
      }
    }
    set spans $next
  }
  return $spans
}

# TopVia2 cuts at their 1.96 um pitch inside the overlap of two boxes, 1.45 um in from its edges, and
# 1.1 um clear of every TopVia2 that pdngen already placed there
proc via_boxes {} {
  global nets
  set boxes {}
  foreach net [list $nets(VDD) $nets(VSS)] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[string match via6_7* [$via getName]] || [$via getName] eq "TopVia2EWNS"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc add_cuts {swire x0 y0 x1 y1} {
  global cut_via dbu
  set pitch [expr {round(1.96 * $dbu)}]
  set margin [expr {round(1.45 * $dbu)}]
  set keep [expr {round(1.55 * $dbu)}]
  set existing [via_boxes]
  set count 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set clear 1
      foreach box $existing {
        lassign $box bx0 by0 bx1 by1
        if {$x + $keep > $bx0 && $x - $keep < $bx1 && $y + $keep > $by0 && $y - $keep < $by1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $cut_via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# ring bands of each net on the north and south sides
proc band {net side} {
  global layer core
  set best {}
  foreach box [box_list $net $layer(2)] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < [$core dx] / 2} continue
    if {$side eq "south" && $y1 <= [$core yMin] || $side eq "north" && $y0 >= [$core yMax]} {
      set best $box
    }
  }
  if {$best eq {}} {
    error "no ring band of [$net getName] on the $side side"
  }
  return $best
}

set nets(VDD) [$block findNet VDD]
set nets(VSS) [$block findNet VSS]
set straps 0
set cuts 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set own VDD
    set other VSS
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set own VSS
    set other VDD
  } else {
    continue
  }
  set pad [$inst getBBox]
  if {[$pad yMax] <= [$core yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } else {
    continue
  }

  # the pad's own rail and the other net's rail, each the one nearest the core
  set rails {}
  foreach net {VDD VSS} {
    set nearest {}
    foreach box [pin_boxes $inst [string tolower $net] $layer(1)] {
      lassign $box x0 y0 x1 y1
      set distance [expr {$side eq "south" ? [$core yMin] - $y1 : $y0 - [$core yMax]}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $box]
      }
    }
    dict set rails $net [lindex $nearest 1]
  }
  set own_rail [dict get $rails $own]
  set own_top {}
  foreach box [pin_boxes $inst [string tolower $own] $layer(2)] {
    if {[lindex $box 1] < [lindex $own_rail 3] && [lindex $box 3] > [lindex $own_rail 1]} {
      set own_top $box
    }
  }
  set own_band [band $nets($own) $side]
  set other_band [band $nets($other) $side]
  set outward [expr {$side eq "south" ? -1 : 1}]
  set rail_far [expr {$outward * ([lindex $own_rail 1] - [lindex [dict get $rails $other] 1]) > 0}]
  set band_outer [expr {$outward * ([lindex $own_band 1] - [lindex $other_band 1]) > 0}]
  if {$rail_far && !$band_outer} {
    error "[$inst getName]: its rail lies behind the other net's rail and its band inside the other band"
  }

  # the strap runs from the own rail, or its TopMetal2 shape, to the own band
  set strap_layer [expr {$rail_far ? 2 : 1}]
  set start $own_rail
  if {$strap_layer == 2} {
    if {$own_top eq {}} {
      error "[$inst getName]: its rail has no TopMetal2 shape to join"
    }
    set start $own_top
  }
  set y0 [expr {min([lindex $start 1], [lindex $own_band 1])}]
  set y1 [expr {max([lindex $start 3], [lindex $own_band 3])}]
  # shapes of the same net other than the rail and band also keep their distance, since a gap narrower
  # than the spacing rule between two shapes of one net is a spacing fault as well
  set blocking [box_list $nets($other) $layer($strap_layer)]
  foreach box [box_list $nets($own) $layer($strap_layer)] {
    if {$box ne $own_band} {
      lappend blocking $box
    }
  }
  if {$strap_layer == 1} {
    lappend blocking [dict get $rails $other]
  }
  set swire [odb::dbSWire_create $nets($own) ROUTED]
  foreach span [free_spans [lindex $start 0] [lindex $start 2] $y0 $y1 $blocking $clearance] {
    lassign $span x0 x1
    if {$x1 - $x0 < 4 * $dbu} continue
    foreach {finger_x0 finger_x1} [fingers $x0 $x1] {
      odb::dbSBox_create $swire $layer($strap_layer) $finger_x0 $y0 $finger_x1 $y1 STRIPE
      if {$strap_layer == 1} {
        incr cuts [add_cuts $swire $finger_x0 [lindex $own_band 1] $finger_x1 [lindex $own_band 3]]
      }
    }
    incr straps
  }
}
puts "pad straps: $straps straps with $cuts TopVia2 cuts on the north and south supply pads"
