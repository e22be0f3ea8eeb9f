set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limits
# every kit cell has a fanout limit of 8 (default_max_fanout), so no tree buffer drives more than 8 pins.
# A leaf group spans at most 120 um. Every net is kept to 140 fF on the placement estimate, under half
# the 300 fF limit, because routed long nets detour: one in ten of the nets over 600 um in the first
# routed layout was extracted at 1.9 times its estimate or more.
set reset_fanout 8
set reset_leaf_span [expr {120 * $dbu}]
set reset_budget 140.0
set reset_wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9 / $dbu}]
set reset_step [expr {500 * $dbu}]

# buffers on a net, and the other pins that the net and its buffers drive
proc reset_net_class {net} {
  set buffers {}
  set terminals {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend terminals $pin
      }
    }
  }
  return [list $buffers $terminals]
}

proc reset_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# reset nets
# each synchronizer's second stage drives its test mode mux, the one load without a clock pin. The mux
# output is a reset net, and so is the output of every inverter that a reset net reaches through buffers.
set reset_nets {}
set reset_removed {}
foreach inst [$block getInsts] {
  if {![regexp {u_reset_(\w+)\.stage2\$} [$inst getName] -> name] || [$inst findITerm CLK] eq "NULL"} continue
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    set load [$pin getInst]
    if {![$pin isInputSignal] || [$load findITerm CLK] ne "NULL"} continue
    lappend reset_nets [list $name [reset_output $load]]
  }
}
set index 0
while {$index < [llength $reset_nets]} {
  lassign [lindex $reset_nets $index] name driver
  lassign [reset_net_class [$driver getNet]] buffers terminals
  foreach pin $terminals {
    if {[string match sg13g2_inv_* [[[$pin getInst] getMaster] getName]]} {
      lappend reset_nets [list ${name}_inv [reset_output [$pin getInst]]]
    }
  }
  if {[llength $terminals] > $reset_fanout} {
    lappend reset_removed {*}[lmap buffer $buffers {$buffer getName}]
  }
  incr index
}
if {[llength $reset_nets] == 0} {
  error "reset tree: no synchronizer output found"
}

# placement's buffers
# remove_buffers without names strips every buffer in the design, the clock tree's too, so it is given
# the names of the buffers on the reset nets and is skipped when there are none.
if {[llength $reset_removed]} {
  remove_buffers {*}$reset_removed
}
puts "reset tree: [llength $reset_removed] buffers removed from [llength $reset_nets] reset nets"

# macros and channels
# tree buffers stay out of the macros and a 10 um halo. A channel between SRAMs (a soft blockage) can be
# left only through its mouth, so its pins are clustered apart from the rest and its subtree ends in a
# buffer at the end that faces the core's middle, as the clock tree's taps do.
set core [$block getCoreArea]
set halo [expr {10 * $dbu}]
set reset_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend reset_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set reset_channels {}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {abs([$box xMax] - $core_middle) < abs([$box xMin] - $core_middle)} {
    set mouth_x [expr {[$box xMax] - 40 * $dbu}]
  } else {
    set mouth_x [expr {[$box xMin] + 40 * $dbu}]
  }
  lappend reset_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mouth_x [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc reset_region {x y} {
  set region 0
  foreach channel $::reset_channels {
    incr region
    if {[reset_inside $x $y $channel]} {
      return $region
    }
  }
  return 0
}

# nearest legal point outside every macro
proc reset_site {x y} {
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - 10 * $::dbu))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - 10 * $::dbu))}]
  foreach box $::reset_macros {
    if {![reset_inside $x $y $box]} continue
    lassign $box x0 y0 x1 y1
    set best {}
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $point px py
      if {$px < [$::core xMin] || $px > [$::core xMax] || $py < [$::core yMin] || $py > [$::core yMax]} continue
      set blocked 0
      foreach other $::reset_macros {
        if {[reset_inside $px $py $other]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    if {$best ne {}} {
      lassign $best distance x y
    }
    return [list $x $y]
  }
  return [list $x $y]
}

# input capacitance in fF, slow corner
proc reset_pin_cap {pin} {
  set key [[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]
  if {![info exists ::reset_caps($key)]} {
    set ::reset_caps($key) [expr {1000.0 * [get_property [lindex [get_lib_pins $key] 0] capacitance]}]
  }
  return $::reset_caps($key)
}

# load of a group
# a node is {pin x y cap region depth}. The wire is the group's half perimeter, 6% longer for each pin
# past two, as a Steiner tree is.
proc reset_load {nodes} {
  set cap 0.0
  foreach node $nodes {
    set cap [expr {$cap + [lindex $node 3]}]
  }
  if {[llength $nodes] < 2} {
    return $cap
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {($width + $height) * (1 + 0.06 * ([llength $nodes] - 2))}]
  return [expr {$cap + $::reset_wire_cap * $length}]
}

# recursive bisection
# each cut falls on a multiple of the fanout limit, so that groups come out full
proc reset_groups {nodes span budget} {
  set count [llength $nodes]
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $::reset_fanout && max($width, $height) <= $span && [reset_load $nodes] <= $budget)} {
    return [list $nodes]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set parts [expr {max(2, ($count + $::reset_fanout - 1) / $::reset_fanout)}]
  set first [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$first - 1}]] $span $budget] \
    [reset_groups [lrange $sorted $first end] $span $budget]]
}

proc reset_master {load} {
  if {$load <= 50.0} {
    return sg13g2_buf_4
  } elseif {$load <= 100.0} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

# buffer driving nodes
proc reset_buffer {tag x y nodes} {
  set region [lindex $nodes 0 4]
  set load [reset_load [concat $nodes [list [list {} $x $y 0.0 0 0]]]]
  set master [reset_master $load]
  set name reset_${tag}_buf$::reset_count
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block reset_${tag}_net$::reset_count]
  incr ::reset_count
  lassign [reset_site $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  set depth 0
  foreach node $nodes {
    set pin [lindex $node 0]
    $pin disconnect
    $pin connect $net
    set depth [expr {max($depth, [lindex $node 5])}]
  }
  lappend ::reset_buffers $buffer
  set ::reset_worst_load [expr {max($::reset_worst_load, $load)}]
  set input [$buffer findITerm A]
  return [list $input $x $y [reset_pin_cap $input] $region [expr {$depth + 1}]]
}

proc reset_centre {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  return [list [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]]
}

# point along an L path, east or west first
proc reset_toward {x y to_x to_y distance} {
  set east [expr {$to_x - $x}]
  set north [expr {$to_y - $y}]
  set distance [expr {min($distance, abs($east) + abs($north))}]
  if {$distance <= abs($east)} {
    return [list [expr {round($x + ($east < 0 ? -$distance : $distance))}] $y]
  }
  return [list $to_x [expr {round($y + ($north < 0 ? -1 : 1) * ($distance - abs($east)))}]]
}

# stragglers
# when no two nodes of a level can share a buffer within the budget, the node farthest from its goal (the
# driver, or its channel's mouth) gets a repeater up to 500 um nearer the goal, and nodes on the way can
# then join it.
proc reset_goal {node driver_x driver_y} {
  set region [lindex $node 4]
  if {$region > 0} {
    return [lrange [lindex $::reset_channels [expr {$region - 1}]] 4 5]
  }
  return [list $driver_x $driver_y]
}

proc reset_approach {tag nodes driver_x driver_y} {
  set counts [dict create]
  foreach node $nodes {
    dict incr counts [lindex $node 4]
  }
  set farthest -1
  set best 0
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    set node [lindex $nodes $index]
    if {[dict get $counts [lindex $node 4]] < 2} continue
    lassign [reset_goal $node $driver_x $driver_y] goal_x goal_y
    set distance [expr {abs([lindex $node 1] - $goal_x) + abs([lindex $node 2] - $goal_y)}]
    if {$distance > $best} {
      set best $distance
      set farthest $index
    }
  }
  set node [lindex $nodes $farthest]
  lassign $node pin x y
  lassign [reset_goal $node $driver_x $driver_y] goal_x goal_y
  lassign [reset_site {*}[reset_toward $x $y $goal_x $goal_y $::reset_step]] to_x to_y
  # a macro on the way can push the point back, and the repeater then goes to the goal itself
  if {abs($to_x - $goal_x) + abs($to_y - $goal_y) > $best - $::reset_step / 2} {
    lassign [list $goal_x $goal_y] to_x to_y
  }
  return [lreplace $nodes $farthest $farthest [reset_buffer $tag $to_x $to_y [list $node]]]
}

# tree
# built from the pins up, one buffer at the centre of each group, until one node is left
proc reset_tree {tag driver terminals} {
  set ::reset_buffers {}
  set ::reset_worst_load 0.0
  set step $::reset_step
  lassign [$driver getAvgXY] found driver_x driver_y
  set nodes {}
  foreach pin $terminals {
    lassign [$pin getAvgXY] found x y
    lappend nodes [list $pin $x $y [reset_pin_cap $pin] [reset_region $x $y] 0]
  }
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set span [expr {$level == 1 ? $::reset_leaf_span : 1e12}]
    set next {}
    set merged 0
    foreach region [lsort -integer -unique [lmap node $nodes {lindex $node 4}]] {
      set members [lmap node $nodes {expr {[lindex $node 4] == $region ? $node : [continue]}}]
      # a channel down to one node hands it to its mouth
      if {$region > 0 && [llength $members] == 1} {
        set node [lindex $members 0]
        lassign [lindex $::reset_channels [expr {$region - 1}]] x0 y0 x1 y1 mouth_x mouth_y
        if {abs([lindex $node 1] - $mouth_x) + abs([lindex $node 2] - $mouth_y) > 60 * $::dbu} {
          set node [reset_buffer $tag $mouth_x $mouth_y [list $node]]
        }
        lappend next [lreplace $node 4 4 0]
        set merged 1
        continue
      }
      foreach group [reset_groups $members $span $::reset_budget] {
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
        } else {
          lappend next [reset_buffer $tag {*}[reset_centre $group] $group]
          set merged 1
        }
      }
    }
    if {!$merged && $level > 1} {
      set nodes [reset_approach $tag $next $driver_x $driver_y]
      continue
    }
    set nodes $next
  }

  # trunk
  # the driver is a small cell beside its synchronizer, often far from the root, so repeaters at most
  # 500 um apart carry the net to the root, the first beside the driver.
  set root [lindex $nodes 0]
  lassign $root pin root_x root_y
  set length [expr {abs($root_x - $driver_x) + abs($root_y - $driver_y)}]
  if {$length > 100 * $::dbu} {
    set steps [expr {int(ceil(double($length) / $step))}]
    for {set index [expr {$steps - 1}]} {$index >= 0} {incr index -1} {
      set point [reset_toward $driver_x $driver_y $root_x $root_y [expr {double($length) * $index / $steps}]]
      set root [reset_buffer $tag {*}$point [list $root]]
    }
  }
  [lindex $root 0] disconnect
  [lindex $root 0] connect [$driver getNet]
  return [list [lindex $root 5] $::reset_buffers $::reset_worst_load]
}

# trees
# an inverter that heads another reset net moves beside the driver and stays on the driver's net, so that
# the inverted tree starts at the synchronizer and not at a leaf of this one.
set reset_heads [lmap item $reset_nets {[[lindex $item 1] getInst] getName}]
set reset_count 0
set reset_built {}
foreach item $reset_nets {
  lassign $item name driver
  lassign [reset_net_class [$driver getNet]] buffers terminals
  if {[llength $terminals] <= $reset_fanout} continue
  if {[llength $buffers]} {
    error "reset tree: [llength $buffers] buffers left on [[$driver getNet] getName]"
  }
  set leaves {}
  foreach pin $terminals {
    set inst [$pin getInst]
    if {[$inst getName] in $reset_heads} {
      $inst setLocation {*}[[$driver getInst] getLocation]
    } else {
      lappend leaves $pin
    }
  }
  if {[llength $leaves] == 0} continue
  lassign [reset_tree $name $driver $leaves] depth buffers load
  lappend reset_built [list $name $driver $terminals $depth [llength $buffers] $load]
}

# legal placement
detailed_placement
global_connect

# depth, size and latest arrival
estimate_parasitics -placement
foreach item $reset_built {
  lassign $item name driver terminals depth count load
  set start [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set start_time [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
  set worst 0.0
  set worst_slew 0.0
  foreach pin $terminals {
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set worst [expr {max($worst, [get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
    set worst_slew [expr {max($worst_slew, [get_property $sta_pin slew_max])}]
  }
  puts [format "reset tree %s: %d pins from %s, depth %d, %d buffers, largest load %.0f fF (estimate),\
 arrival %.3f ns at the driver and %.3f ns at the latest pin, slew %.3f ns" $name [llength $terminals] \
    [[$driver getInst] getName] $depth $count $load $start_time $worst $worst_slew]
}
