set_thread_count 1
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/foggia"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
set flow_scripts [glob flow/*.tcl]

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc load {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [$db getChip]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set block [[load $placed_db] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [box [$block getCoreArea]]
set die [box [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# SRAMs by axis, from the index in the instance name
foreach macro $macros {
  if {![regexp {(\d+)} [$macro getName] -> axis]} continue
  switch [[$macro getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist {set coef($axis) $macro}
    RM_IHPSG13_1P_1024x32_c2_bm_bist {set capture($axis) $macro}
  }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# utilization at the floorplan
# standard cells, scan flops included, over the core less the macros. The outline was fixed with the RTL
# freeze at the core that full_14's netlist needed at 52%: 1,824.00 x 1,825.74 um. The core is that one,
# and the netlist fills it to at most 53%; a smaller netlist (release 1.2's, without the enable
# multiplexers that its clock gates replace) runs at less.
set floorplan [[load $floorplan_db] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
set problems {}
set core_width [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
if {abs($core_width - 1824.00) > 0.001 || abs($core_height - 1825.74) > 0.001} {
  lappend problems [format "the core is %.2f x %.2f um, not the frozen 1824.00 x 1825.74 um" $core_width $core_height]
}
if {$utilization > 53.0} {
  lappend problems [format "%.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), more than 53%%" $utilization $cell_area $core_area $macro_area]
}
if {[box [$floorplan getCoreArea]] ne $core} {
  lappend problems "the placed core differs from the floorplan's"
}
verdict utilization $problems

# keep-outs
# no row and no cell lies within 20 um of a macro. A soft blockage covers each channel between facing
# SRAMs, and none lies in the gap of a coefficient row, which carries the wires of the pads behind it.
set halo [expr {20 * $dbu}]
set problems {}
set guards {}
foreach macro $macros {
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  lappend guards [$macro getName] [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
}
foreach row [$block getRows] {
  set row_box [box [$row getBBox]]
  foreach {name guard} $guards {
    if {[overlap $row_box $guard]} {
      lappend problems "row [$row getName] within 20 um of $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set cell_box [box [$inst getBBox]]
  foreach {name guard} $guards {
    if {[overlap $cell_box $guard]} {
      lappend problems "cell [$inst getName] within 20 um of $name"
    }
  }
}
foreach upper $macros {
  foreach lower $macros {
    lassign [box [$upper getBBox]] ux0 uy0 ux1 uy1
    lassign [box [$lower getBBox]] lx0 ly0 lx1 ly1
    if {$upper eq $lower || $ux0 != $lx0 || $ux1 != $lx1 || $ly1 >= $uy0 || $uy0 - $ly1 > 150 * $dbu} continue
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
      if {[$blockage isSoft] && $bx0 <= $ux0 && $bx1 >= $ux1 && $by0 <= $ly1 && $by1 >= $uy0} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no soft blockage over the channel between [$upper getName] and [$lower getName]"
    }
  }
}
foreach {west east} {0 1 2 3} {
  if {![info exists coef($west)] || ![info exists coef($east)]} continue
  lassign [box [$coef($west) getBBox]] x0 y0 gap_x0 y1
  set gap [list $gap_x0 $y0 [[$coef($east) getBBox] xMin] $y1]
  foreach blockage [$block getBlockages] {
    if {[overlap [box [$blockage getBBox]] $gap]} {
      lappend problems "a blockage lies in the gap between [$coef($west) getName] and [$coef($east) getName]"
    }
  }
}
verdict keep-outs $problems

# pads
# sides and order from the southwest corner: west and east from south to north, north and south from west
# to east. A filler stands between supply pads that would abut.
set expected(west) {
  clk rst_n trip_n[0] trip_n[1] trip_n[2] trip_n[3] mod_clk0 mod_data[0] mod_data[1] mod_data[2] mod_data[3]
  VDD VSS IOVDD IOVSS mod_clk1 mod_data[4] mod_data[5] mod_data[6] mod_data[7]
}
set expected(north) {
  test_mode scan_en VDD VSS hrst_n hclk hrx_frame hrx_data[0] hrx_data[1] hrx_data[2] hrx_data[3]
  htx_clk htx_frame htx_data[0] htx_data[1] htx_data[2] htx_data[3] VSS VDD fault_n
}
set expected(south) {
  gate_h[0] gate_l[0] gate_h[1] gate_l[1] gate_h[2] gate_l[2] VSS VDD IOVSS IOVDD VDD VSS
  gate_h[3] gate_l[3] gate_h[4] gate_l[4] gate_h[5] gate_l[5]
}
set expected(east) {
  gate_h[6] gate_l[6] gate_h[7] gate_l[7] gate_h[8] gate_l[8] IOVSS IOVDD VDD VSS
  gate_h[9] gate_l[9] gate_h[10] gate_l[10] gate_h[11] gate_l[11]
}
set supply_name {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

lassign $die die_x0 die_y0 die_x1 die_y1
foreach side {west north south east} {
  set found($side) {}
}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "PAD_SPACER"} {
    lappend fillers [box [$inst getBBox]]
  }
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set distances [list [expr {$x0 - $die_x0}] west [expr {$die_y1 - $y1}] north [expr {$y0 - $die_y0}] south [expr {$die_x1 - $x1}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  if {[dict exists $supply_name [$master getName]]} {
    set name [dict get $supply_name [$master getName]]
  } else {
    set name ?
    set pin [$inst findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      foreach port [[$pin getNet] getBTerms] {
        set name [$port getName]
      }
    }
  }
  set along [expr {$side in {west east} ? $y0 : $x0}]
  lappend found($side) [list $along $name [$master getType] [list $x0 $y0 $x1 $y1]]
}
set problems {}
foreach side {west north south east} {
  set ordered [lsort -integer -index 0 $found($side)]
  set names [lmap pad $ordered {lindex $pad 1}]
  if {$names ne [list {*}$expected($side)]} {
    lappend problems "$side: $names"
  }
  set previous {}
  foreach pad $ordered {
    if {[lindex $pad 2] eq "PAD_POWER" && [lindex $previous 2] eq "PAD_POWER"} {
      lassign [lindex $previous 3] px0 py0 px1 py1
      lassign [lindex $pad 3] x0 y0 x1 y1
      set gap [expr {$side in {west east} ? [list $px0 $py1 $x1 $y0] : [list $px1 $py0 $x0 $y1]}]
      if {[lindex $gap 0] >= [lindex $gap 2] || [lindex $gap 1] >= [lindex $gap 3]} {
        lappend problems "$side: [lindex $previous 1] abuts [lindex $pad 1]"
      } elseif {![llength [lmap filler $fillers {if {[overlap $filler $gap]} {set filler} else continue}]]} {
        lappend problems "$side: no filler between [lindex $previous 1] and [lindex $pad 1]"
      }
    }
    set previous $pad
  }
}
verdict pads $problems

# macros
# eight SRAMs, unrotated (R0, or MX where the pins must face north), fixed, on the manufacturing grid,
# inside the core and apart.
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
set problems {}
set count(RM_IHPSG13_1P_256x64_c2_bm_bist) 0
set count(RM_IHPSG13_1P_1024x32_c2_bm_bist) 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  if {![info exists count($master)]} {
    lappend problems "$name is a $master"
    continue
  }
  incr count($master)
  if {[$macro getOrient] ni {R0 MX}} {
    lappend problems "$name is [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus]"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name leaves the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box [$macro getBBox]] [box [$other getBBox]]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
foreach {master count_expected} {RM_IHPSG13_1P_256x64_c2_bm_bist 4 RM_IHPSG13_1P_1024x32_c2_bm_bist 4} {
  if {$count($master) != $count_expected} {
    lappend problems "$count($master) of $master, expected $count_expected"
  }
}
foreach axis {0 1 2 3} {
  if {![info exists coef($axis)]} {
    lappend problems "no coefficient SRAM of axis $axis"
  }
  if {![info exists capture($axis)]} {
    lappend problems "no capture SRAM of axis $axis"
  }
}
verdict macros $problems

# coefficient rows
# axes 0 and 1 along the top core edge with their pins facing south (R0), axes 2 and 3 along the bottom
# edge facing north (MX). Each row starts at the left edge, and its second SRAM stands on the site grid
# 40 to 80 um east of the first, so that the gap (about 60 um) clears both halos.
set problems {}
foreach {west east side orient} {0 1 north R0 2 3 south MX} {
  if {![info exists coef($west)] || ![info exists coef($east)]} {
    lappend problems "the $side row lacks an SRAM"
    continue
  }
  foreach axis [list $west $east] {
    set name [$coef($axis) getName]
    lassign [box [$coef($axis) getBBox]] x0 y0 x1 y1
    if {[$coef($axis) getOrient] ne $orient} {
      lappend problems "$name is [$coef($axis) getOrient], not $orient: its pins do not face the logic"
    }
    if {$side eq "north" && $y1 != $core_y1} {
      lappend problems [format "%s is not flush with the top core edge (top at %.2f um, edge at %.2f um)" $name [microns $y1] [microns $core_y1]]
    }
    if {$side eq "south" && $y0 != $core_y0} {
      lappend problems [format "%s is not flush with the bottom core edge (bottom at %.2f um, edge at %.2f um)" $name [microns $y0] [microns $core_y0]]
    }
  }
  lassign [box [$coef($west) getBBox]] west_x0 west_y0 west_x1 west_y1
  lassign [box [$coef($east) getBBox]] east_x0 east_y0 east_x1 east_y1
  if {$west_x0 != $core_x0} {
    lappend problems "[$coef($west) getName] is not flush with the left core edge"
  }
  if {($east_x0 - $core_x0) % $site_width} {
    lappend problems "[$coef($east) getName] is off the site grid"
  }
  set gap [microns [expr {$east_x0 - $west_x1}]]
  if {$east_x0 < $west_x1} {
    lappend problems "[$coef($east) getName] does not stand east of [$coef($west) getName]"
  } elseif {$gap < 40.0 || $gap > 80.0} {
    lappend problems [format "the %s row gap is %.2f um, not 40 to 80 um" $side $gap]
  }
}
verdict coefficient_rows $problems

# capture column
# flush with the right core edge, from the bottom: axis 3 (MX) and axis 2 (R0) facing a channel, then
# axis 1 (MX) and axis 0 (R0) back to back with the first pair and facing a channel of their own. The
# column stands between the rows with the two spaces above and below it within a row height of each other.
set problems {}
set column {}
foreach axis {3 2 1 0} orient {MX R0 MX R0} {
  if {![info exists capture($axis)]} continue
  set name [$capture($axis) getName]
  lassign [box [$capture($axis) getBBox]] x0 y0 x1 y1
  if {[$capture($axis) getOrient] ne $orient} {
    lappend problems "$name is [$capture($axis) getOrient], not $orient: its pins do not face its channel"
  }
  if {$x1 != $core_x1} {
    lappend problems "$name is not flush with the right core edge"
  }
  lappend column [list $axis $name $x0 $y0 $x1 $y1]
}
if {[llength $column] == 4} {
  set bottom_up [lmap sram [lsort -integer -index 3 $column] {lindex $sram 0}]
  if {$bottom_up ne {3 2 1 0}} {
    lappend problems "the capture SRAMs stand in the order of axes $bottom_up from the bottom, not 3 2 1 0"
  }
  if {[llength [lsort -unique [lmap sram $column {lindex $sram 2}]]] > 1} {
    lappend problems "the capture SRAMs do not stand in one column"
  }
  foreach lower [lrange $column 0 2] upper [lrange $column 1 3] kind {channel back channel} {
    set space [microns [expr {[lindex $upper 3] - [lindex $lower 5]}]]
    set between "[lindex $lower 1] and [lindex $upper 1]"
    if {$kind eq "channel" && ($space < 40.0 || $space > 80.0)} {
      lappend problems [format "the channel between %s is %.2f um, not 40 to 80 um" $between $space]
    }
    if {$kind eq "back" && ($space < 4.0 || $space >= 40.0)} {
      lappend problems [format "%s stand %.2f um apart, not back to back (4 to 40 um)" $between $space]
    }
  }
}
set rows_ready [expr {[llength $column] == 4 && [info exists coef(0)] && [info exists coef(1)] && [info exists coef(2)] && [info exists coef(3)]}]
if {$rows_ready} {
  set column_x0 [lindex $column 0 2]
  set column_y0 [lindex $column 0 3]
  set column_y1 [lindex $column 3 5]
  set south_top [expr {max([[$coef(2) getBBox] yMax], [[$coef(3) getBBox] yMax])}]
  set north_bottom [expr {min([[$coef(0) getBBox] yMin], [[$coef(1) getBBox] yMin])}]
  set below [expr {$column_y0 - $south_top}]
  set above [expr {$north_bottom - $column_y1}]
  if {$below < 2 * $halo || $above < 2 * $halo} {
    lappend problems [format "the capture column leaves %.2f um to the south row and %.2f um to the north row, less than two halos" [microns $below] [microns $above]]
  } else {
    if {abs($above - $below) > $row_height} {
      lappend problems [format "the capture column is not centred between the rows: %.2f um below, %.2f um above" [microns $below] [microns $above]]
    }

    # the pin register band of place.tcl is 20 um deep, about five rows, and the centring can take one
    # of them, so each band needs at least four rows.
    foreach side {south north} low [list [expr {$south_top + $halo}] [expr {$column_y1 + $halo}]] high [list [expr {$column_y0 - $halo}] [expr {$north_bottom - $halo}]] {
      set heights {}
      foreach row [$block getRows] {
        lassign [box [$row getBBox]] x0 y0 x1 y1
        if {$y0 >= $low && $y1 <= $high && $x1 > $column_x0} {
          lappend heights $y0
        }
      }
      set band_rows [llength [lsort -unique $heights]]
      if {$band_rows < 4} {
        lappend problems "$band_rows rows between the halos of the capture column and the $side row, expected at least 4"
      }
    }
  }
}
verdict capture_column $problems

# coefficient SRAM pin registers
# every register of a coefficient SRAM wrapper lies in front of the SRAM's pin edge. Legalization spreads
# the 20 um band that place.tcl fills, most where the capture column leaves little room (up to 82 um from
# the edge and 46 um past a side in the first rows placement), so the band is 100 um deep and reaches
# 60 um past either side. Tie cells stand by their loads and are not counted.
set depth [expr {100 * $dbu}]
set reach [expr {60 * $dbu}]
set problems {}
foreach axis {0 1 2 3} {
  if {![info exists coef($axis)]} continue
  set sram $coef($axis)
  set wrapper [string range [$sram getName] 0 [string last . [$sram getName]]-1]
  lassign [box [$sram getBBox]] x0 y0 x1 y1
  if {[$sram getOrient] eq "MX"} {
    set band [list [expr {$x0 - $reach}] $y1 [expr {$x1 + $reach}] [expr {$y1 + $depth}]]
  } else {
    set band [list [expr {$x0 - $reach}] [expr {$y0 - $depth}] [expr {$x1 + $reach}] $y0]
  }
  lassign $band band_x0 band_y0 band_x1 band_y1
  set registers 0
  set astray {}
  foreach inst [$block getInsts] {
    if {[string first $wrapper. [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} continue
    incr registers
    lassign [box [$inst getBBox]] cell_x0 cell_y0 cell_x1 cell_y1
    if {![$inst isPlaced] || $cell_x0 < $band_x0 || $cell_y0 < $band_y0 || $cell_x1 > $band_x1 || $cell_y1 > $band_y1} {
      lappend astray [format "%s at (%.2f, %.2f)" [$inst getName] [microns $cell_x0] [microns $cell_y0]]
    }
  }
  if {!$registers} {
    lappend problems "no registers in $wrapper"
  } elseif {[llength $astray]} {
    lappend problems [format "%d of %d registers of %s lie outside (%.2f, %.2f) to (%.2f, %.2f), first %s" \
      [llength $astray] $registers $wrapper {*}[lmap value $band {microns $value}] [lindex $astray 0]]
  }
}
verdict pin_registers $problems

# routing layers
# signals and clocks route on Metal1 to Metal5 in every flow script, and no signal shape in the database
# lies above Metal5.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set problems {}
set settings 0
foreach script $flow_scripts {
  set text [read [set file [open $script]]]
  close $file
  foreach {line options} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} $text] {
    incr settings
    foreach {option range} $options {
      foreach layer [split $range -] {
        if {$layer ni $allowed} {
          lappend problems "$script: $option $range"
        }
      }
    }
  }
}
if {!$settings} {
  lappend problems "no flow script sets the routing layers"
}
set tech [[$block getDataBase] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "port [$port getName] has a pin on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
verdict routing_layers $problems

# scan chains
# four chains from the hrx_data pads to the test multiplexers in front of the htx_data pads. Chain 0 holds
# every hclk register, chains 1 to 3 the clk registers within one register of each other in length.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

proc pad_of {block port} {
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$pin ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[string match PAD* [[$source getMaster] getType]]} {
      return $source
    }
    set pin [$source findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$source findITerm A]
    }
  }
  return NULL
}

# the pins on a net and on the buffers and delay cells that it drives
proc loads_through_buffers {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set problems {}
set roots [list [pad_of $block hclk] [pad_of $block clk] [pad_of $block clk] [pad_of $block clk]]
set lengths {}
set stitched 0
for {set i 0} {$i < 4} {incr i} {
  set net [[[pad_of $block "hrx_data\[$i\]"] findITerm p2c] getNet]
  set length 0
  while 1 {
    set next {}
    set ends {}
    foreach pin [loads_through_buffers $net] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
      } elseif {[[$pin getMTerm] getName] eq "A1"} {
        lappend ends [$pin getInst]
      }
    }
    if {[llength $next] != 1} break
    set register [lindex $next 0]
    if {[clock_root $register] ne [lindex $roots $i]} {
      lappend problems "chain $i: [$register getName] is in another clock domain"
    }
    incr length
    set net [[$register findITerm Q] getNet]
  }
  set select [driver_of [[[pad_of $block "htx_data\[$i\]"] findITerm c2p] getNet]]
  if {[llength $next] > 1} {
    lappend problems "chain $i forks after $length registers"
  } elseif {$select eq "NULL" || [$select getInst] ni $ends} {
    lappend problems "chain $i does not end at the test multiplexer of htx_data\[$i\]"
  }
  lappend lengths $length
  incr stitched $length
}
set scan_registers 0
set hclk_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
    if {[clock_root $inst] eq [lindex $roots 0]} {
      incr hclk_registers
    }
  }
}
if {$stitched != $scan_registers} {
  lappend problems "$stitched of $scan_registers scan registers are on a chain"
}
if {[lindex $lengths 0] != $hclk_registers} {
  lappend problems "chain 0 holds [lindex $lengths 0] registers, and there are $hclk_registers hclk registers"
}
set clk_lengths [lrange $lengths 1 3]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend problems "chains 1 to 3 are unbalanced: $clk_lengths"
}
puts "scan chain lengths: $lengths"
verdict scan_chains $problems

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
