source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/4_place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $kit_dont_use
source $kit_platform/setRC.tcl
source flow/layers.tcl
read_constraints func
free_test_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$pin getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  error "port $port reaches no pad"
}

# leaf clock pins below a net, through clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set gated [[$pin getInst] findITerm GCLK]
    if {$gated ne "NULL"} {
      lappend leaves {*}[clock_leaves [$gated getNet]]
    } else {
      lappend leaves $pin
    }
  }
  return $leaves
}

# clk trunk
# the clk pad stands at the southwest corner, far from most sinks. A chain of strong buffers carries the
# clock east and then north to the centroid of its leaves, where the tree starts, so that every branch
# of the tree has about the same length.
set clk_net [pad_net clk]
set leaves [clock_leaves $clk_net]
set sum_x 0.0
set sum_y 0.0
foreach pin $leaves {
  lassign [$pin getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $leaves])}]
set centre_y [expr {round($sum_y / [llength $leaves])}]

set core [$block getCoreArea]
lassign [[$clk_net getFirstOutput] getAvgXY] found pad_x pad_y
set start_x [expr {[$core xMin] + 10 * $dbu}]
set start_y [expr {max($pad_y, [$core yMin] + 10 * $dbu)}]
# where an SRAM stands in front of the pad, the trunk starts just above it and its halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$start_x >= [$box xMin] - 20 * $dbu && $start_x <= [$box xMax] + 20 * $dbu &&
      $start_y >= [$box yMin] - 20 * $dbu && $start_y <= [$box yMax] + 20 * $dbu} {
    set start_y [expr {[$box yMax] + 25 * $dbu}]
  }
}
set east [expr {$centre_x - $start_x}]
set north [expr {$centre_y - $start_y}]
set trunk_length [expr {$east + $north}]
set trunk_buffers [expr {max(2, int(ceil(double($trunk_length) / (600 * $dbu))) + 1)}]
set points {}
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set along [expr {$trunk_length * $i / ($trunk_buffers - 1)}]
  if {$along <= $east} {
    lappend points [list [expr {$start_x + $along}] $start_y]
  } else {
    lappend points [list $centre_x [expr {$start_y + $along - $east}]]
  }
}

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set loads [lmap pin [$clk_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set trunk_nets [list $clk_net]
set driven $clk_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block clk_trunk_${index}_net]
  [$buffer findITerm X] connect $driven
  lappend trunk_nets $driven
  incr index
}
foreach pin $loads {
  $pin disconnect
  $pin connect $driven
}
puts "clk trunk: [llength $points] buffers from ([expr {$pad_x / $dbu}], [expr {$pad_y / $dbu}]) to the leaves' centroid ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]), [llength $leaves] leaves"

# clock gate clones
# the lane array's and the predictor's gates each clock hundreds of registers spread over a millimetre,
# which gives their branches twice the depth of the rest of the tree. Each gate is copied, with the same
# enable and test enable, until every copy clocks a group of at most 48 registers within 150 um, placed at
# the group's centre.
set clone_size 48
set clone_span [expr {150 * $dbu}]

proc split_group {pins size span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lmap pin $pins {list [lindex [$pin getAvgXY] $axis] $pin}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_group [lrange $sorted $half end] $size $span]]
}

proc centre_of {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]]
}

set clones 0
foreach gate [$block getInsts] {
  set gated [$gate findITerm GCLK]
  if {$gated eq "NULL"} continue
  set gated_net [$gated getNet]
  set pins [lmap pin [$gated_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set groups [split_group $pins $clone_size $clone_span]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name [$gate getName]_copy$copy
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach term {CLK GATE SCE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation {*}[centre_of $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gate copies: $clones"

# coefficient channel taps
# a coefficient channel can be reached only through its east mouth, since the SRAMs on either side
# block Metal2 to Metal4. Left to the tree builder, upper branches joined points below the SRAMs to
# points inside the channels, and at global route their wires went round the SRAMs (0.6 pF and 1.4 ns
# on one such branch). The clock pins in each channel therefore hang on a buffer at the channel's end
# that faces the core's middle (its mouth to the logic), so that the subtree below stays inside the
# channel and one wire leaves it. The SRAMs'
# own clock pins stay on the tree, so that they are balanced against their registers.
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set taps 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set inside {}
  foreach pin [$driven getITerms] {
    if {![$pin isInputSignal] || [[[$pin getInst] getMaster] isBlock]} continue
    lassign [$pin getAvgXY] found x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend inside $pin
    }
  }
  if {[llength $inside] == 0} continue
  set tap [odb::dbInst_create $block $tap_master clk_tap_$taps]
  set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  if {abs([$box xMax] - $core_centre) < abs([$box xMin] - $core_centre)} {
    set tap_x [expr {[$box xMax] - 40 * $dbu}]
  } else {
    set tap_x [expr {[$box xMin] + 40 * $dbu}]
  }
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $driven
  set tap_net [odb::dbNet_create $block clk_tap_${taps}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach pin $inside {
    $pin disconnect
    $pin connect $tap_net
  }
  puts "clock channel tap: clk_tap_$taps drives [llength $inside] clock pins in the channel at y [expr {$tap_y / $dbu}]"
  incr taps
}

# the trunk's wires are twice the usual width and spacing, which halves their resistance and keeps
# neighbours' coupling off the longest clock wires.
create_ndr -name clk_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
global_connect
detailed_placement

# tree
# every kit cell has a fanout limit of 8, which binds the clock too, so leaves are clustered by eight.
# Left to choose, the tree builder took sg13g2_buf_16 for every level, and those buffers took 17 mW of the
# workload's 48 mW at the clock-tree stage (runs/power_breakdown.rst). A leaf drives eight clock pins
# within 60 um, so buf_4 serves there and buf_8 above it.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
global_connect
detailed_placement

# buffers below the clock gates
# the tree builder sizes them as it sizes the free tree, but they switch only while their gate is open and
# each drives at most eight clock pins within a gate copy's span, so the small clock buffer serves
set gated_master [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL"} continue
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
      $inst swapMaster $gated_master
      incr resized
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "gated tree buffers resized: $resized"

# branches
source flow/clock_balance.tcl
set hclk_net [pad_net hclk]
estimate_parasitics -placement
lift_branches [tree_leaves $driven] $driven 0.08
set clk_target ""
set hclk_target ""
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set clk_target [balance_branches [tree_leaves $driven] $driven 0.08 clk_$pass $clk_target]
  set hclk_target [balance_branches [tree_leaves $hclk_net] $hclk_net 0.08 hclk_$pass $hclk_target]
  detailed_placement
}
estimate_parasitics -placement
report_clock_latency -clocks {clk hclk}
write_db $build/5_1_cts_tree.odb
