# branch balancing after the tree is built
# the tree builder balances each gated net on its own, so the branches below clock gates arrive later than
# the registers that the clock reaches directly. Each branch is measured at the slow corner, and delay
# cells go in at the input of every branch that arrives early: the clock pin of a gate, the root of the
# ungated register tree, the input of a channel's tap buffer, and the clock pin of each SRAM.

# latest arrival of a clock pin, in ns
proc clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrival at $pin"
  }
  return [expr {$latest * 1e9}]
}

# the pin at which a leaf's branch starts: the clock pin of the gate above it, the SRAM's own clock pin,
# or the input of the first cell below the trunk.
proc branch_input {leaf trunk_end} {
  if {[[[$leaf getInst] getMaster] isBlock]} {
    return $leaf
  }
  set net [$leaf getNet]
  while {1} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst findITerm CLK]
    }
    if {[string match clk_tap_* [$inst getName]]} {
      return [$inst findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock path above [$leaf getName] has no buffer input at [$inst getName]"
    }
    if {[$input getNet] eq $trunk_end} {
      return $input
    }
    set net [$input getNet]
  }
}

proc iterm_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# leaves grouped by branch, with their mean arrival
proc branch_arrivals {leaves trunk_end} {
  set sums [dict create]
  foreach leaf $leaves {
    set input [branch_input $leaf $trunk_end]
    dict lappend sums $input [clock_arrival [iterm_name $leaf]]
  }
  set means [dict create]
  dict for {input values} $sums {
    dict set means $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# delay cells at the slow corner with one light load, in ns
set delay_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.10}

# with below set, the chain goes between a gate's output and its loads rather than at its clock pin
proc insert_delay {input delay tag {below 0}} {
  global delay_cells
  set chain {}
  foreach {cell step} $delay_cells {
    while {$delay >= $step} {
      lappend chain $cell
      set delay [expr {$delay - $step}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach cell $chain {
    set name clk_delay_${tag}_$count
    if {$below} {
      set output [[$input getInst] findITerm GCLK]
      set net [$output getNet]
      # each load is found by its own name. A list of names that hold escaped brackets (the tree buffers
      # below a gate in a generate array) reaches get_pins escaped twice and matches nothing.
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lappend loads {*}[get_pins [iterm_name $pin]]
        }
      }
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    } else {
      lassign [$input getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_nets [[$input getNet] getName]] -load_pins [get_pins [iterm_name $input]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    }
    incr count
  }
  return $count
}

# delay below a gate
# a delay chain at a gate's clock pin switches at every edge, whatever the gate's enable; below the gate
# it switches only while the gate is open, and gives the gated registers the same clock. The gate's own
# clock then stays early, so its enable must meet the gating check against the early edge: the chain goes
# below only where the enable's setup slack at that edge is more than 0.5 ns (placement parasitics; setup
# read about 0.6 ns worse at global route than after the tree, and the tree's repair runs in between).
# On trial_12d's clock-tree database, 467 gates had delay cells of their own (489 cells), and the enables
# of 414 of them had more than 0.5 ns beyond their chain's delay (runs/release12_trials.rst).
set gate_slack_margin 0.5

proc delay_below_gate {input} {
  set inst [$input getInst]
  if {[$inst findITerm GCLK] eq "NULL" || [[$input getMTerm] getName] ne "CLK"} {
    return 0
  }
  set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
  if {![string is double -strict $slack]} {
    return 0
  }
  return [expr {$slack > $::gate_slack_margin}]
}

# an SRAM's input pins need about 1 ns of hold at slow, against some 0.35 ns of clock-to-output from the
# register beside them, so each SRAM's clock pin is balanced to arrive this much before its registers.
# That also gives the read path time.
set sram_lead 0.3

proc branch_lead {input} {
  return [expr {[[[$input getInst] getMaster] isBlock] ? $::sram_lead : 0.0}]
}

# the first pass sets the target, and later passes fill up to that same target. A branch whose chain came
# out longer than its steps would otherwise become the new latest, and every later pass would pad all the
# others to it. Each pass fills half the tolerance short of the target for the same reason.
proc balance_branches {leaves trunk_end tolerance tag {target ""}} {
  sta::worst_slack_cmd max
  set means [branch_arrivals $leaves $trunk_end]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$target eq ""} {
    # a branch that stands more than the tolerance above all the others is left late rather than set as
    # the target, up to four of them. On full_15 one copy of a decimator's output gate at the northeast edge arrived 0.22 ns
    # after every other branch, and every other branch would have been padded to it.
    set sorted [lsort -real -decreasing [dict values $means]]
    set target [lindex $sorted 0]
    set outliers 0
    foreach next [lrange $sorted 1 4] {
      if {$target - $next <= $tolerance} break
      set target $next
      incr outliers
    }
    if {$outliers} {
      puts [format "clock balance %s: %d branches left late, %.3f ns against the target" $tag $outliers [expr {$latest - $target}]]
    }
  }
  set inserted 0
  set below 0
  set index 0
  set gates_below {}
  dict for {input mean} $means {
    set deficit [expr {$target - $mean - [branch_lead $input]}]
    if {$deficit > $tolerance} {
      lappend gates_below [delay_below_gate $input]
    } else {
      lappend gates_below 0
    }
  }
  dict for {input mean} $means {
    set deficit [expr {$target - $mean - [branch_lead $input]}]
    if {$deficit > $tolerance} {
      set gate_below [lindex $gates_below $index]
      set count [insert_delay $input [expr {$deficit - $tolerance / 2}] ${tag}_$index $gate_below]
      incr inserted $count
      if {$gate_below} {
        incr below $count
      }
    }
    incr index
  }
  puts [format "clock balance %s: %d branches, target %.3f ns, latest mean %.3f ns, earliest %.3f ns, %d delay cells, %d of them below gates" \
    $tag [dict size $means] $target $latest [tcl::mathfunc::min {*}[dict values $means]] $inserted $below]
  return $target
}

# register and SRAM clock pins below a net, through buffers, delay cells and gates
proc tree_leaves {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend leaves $pin
      continue
    }
    if {![$master isCore]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm X]
    }
    if {$output ne "NULL"} {
      lappend leaves {*}[tree_leaves [$output getNet]]
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# late branches
# a tap buffer, a clock gate or an SRAM hangs on the tree as a leaf, so the registers below a tap or a
# gate, and the SRAM itself, come a level or more after the other registers. Balancing by delay cells
# would then delay every other branch. Instead each such branch input that arrives late against the
# mean of all clock pins moves up the tree, one buffer at a time, onto the input net of the buffer that drove it.
proc lift_branches {leaves trunk_end tolerance} {
  set lifted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    sta::worst_slack_cmd max
    set sums [dict create]
    set total 0.0
    foreach leaf $leaves {
      set arrival [clock_arrival [iterm_name $leaf]]
      dict lappend sums [branch_input $leaf $trunk_end] $arrival
      set total [expr {$total + $arrival}]
    }
    set reference [expr {$total / [llength $leaves]}]
    set means [dict map {input values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set moved 0
    dict for {input mean} $means {
      set is_tap [string match clk_tap_* [[$input getInst] getName]]
      set is_sram [[[$input getInst] getMaster] isBlock]
      set is_gate [expr {[[$input getInst] findITerm GCLK] ne "NULL"}]
      if {!$is_tap && !$is_sram && !$is_gate} continue
      if {$mean - $reference + [branch_lead $input] <= $tolerance} continue
      set net [$input getNet]
      if {$net eq $trunk_end} continue
      set driver [[$net getFirstOutput] getInst]
      set above [$driver findITerm A]
      if {$above eq "NULL" || ![string match clkbuf* [$driver getName]]} continue
      # the kit's fanout limit of 8 binds the upper net too
      set upper_loads [llength [lmap pin [[$above getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
      if {$upper_loads >= 8} continue
      $input disconnect
      $input connect [$above getNet]
      incr moved
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $loads] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
    if {$moved == 0} break
    incr lifted $moved
    estimate_parasitics -placement
  }
  puts "clock lift: $lifted moves of tap, gate and SRAM clock inputs up the tree"
}
