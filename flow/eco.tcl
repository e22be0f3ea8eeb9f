source flow/kit.tcl
source flow/constraints.tcl
set build $::env(BUILD)
set script [file normalize [info script]]

# sign-off's cut resistances in ohms, set on the technology before every extraction
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# the timing checks of a round, each mode and corner in a session of its own as in sign-off
set checks {{func slow} {func fast} {shift slow} {shift fast}}

# the measurement is sign-off's own, so the hold margin only covers the reroute of the changed nets.
# Endpoints within the window are recorded, so that a change's cost can be set against their slack.
set hold_margin 0.02

# setup is repaired, and the rounds go on, until it has this much slack at every endpoint. The clean run
# of 0d46b85 ended its three rounds at -0.001 ns (one estimator register, 0.74 ps short in sign-off),
# where full_14, the same layout with its third round resumed in another session, ended at +0.001 ns:
# without a margin a picosecond of difference between two runs of one flow decides the verdict.
set setup_margin 0.01

# the round's own session repairs to a wider margin. Its view differs from the measurement's, and on
# full_16's fourth round it saw u_reg_file.rsp_wdata[29] met after two pin swaps, where the measurement
# then found -0.050 ns on a path of four small fanout buffers that sizing was never asked to touch.
set repair_margin 0.08
set hold_window 0.3

# pins over their slew or capacitance limit, less the pad cells' board side, whose load is 10 pF.
# The violators' list leaves out some pins that the ranked list gives a negative slack: on full_13 two
# SRAM data outputs, 0.86 fF and 0.06 fF over their 64 fF at slow. So the first thousand of the ranked
# list are read too, and a pin that either list shows violated is a miss.
proc limit_misses {kind} {
  set misses {}
  foreach options {{-violators -max_count 1000000} {-max_count 1000}} {
    tee -quiet -variable text [list report_check_types -$kind -no_line_splits {*}$options]
    foreach line [split $text \n] {
      if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: no pin $name in the $kind report"
      }
      if {[get_property $pin lib_pin_name] eq "pad"} continue
      lappend misses $name
    }
  }
  return [lsort -unique $misses]
}

# nets that the extraction finds in pieces. A driver with some loads unannotated sits on a net in
# pieces, and so does a driver with none, unless it is a port or a pad cell's board side.
proc open_nets {} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set nets {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {$section eq "none" && [get_property $pin lib_pin_name] eq "pad"} continue
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return $nets
}

# extraction session
# extraction rewrites the wires of the nets it reads into one ordered path, and the detailed router
# then refuses some of them (DRT-1010, a non-orthogonal wire at an off-grid SRAM or pad pin). Each round
# is therefore extracted in a session of its own, as sign-off does, from the round's database.
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) eq "extract"} {
  set_thread_count 12
  read_db $build/6_3_eco_work.odb
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $build/6_3_eco.spef

  # the extraction is nominal, and sign-off scales its capacitance by 1.12 at the slow corner and by
  # 0.88 at the fast one through the SPEF's capacitance unit, as flow/views.tcl does too
  foreach {corner scale} {slow 1.12 fast 0.88} {
    file copy -force $build/6_3_eco.spef $build/6_3_eco_$corner.spef
    exec sed -i "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $build/6_3_eco_$corner.spef
    if {[exec grep -m1 {^\*C_UNIT} $build/6_3_eco_$corner.spef] ne "*C_UNIT $scale PF"} {
      error "6_3_eco_$corner.spef: capacitance unit not set to $scale PF"
    }
  }
  file delete $build/6_3_eco.spef
  exit
}

# the buffers and inverters of size 1 and 2 on a path's data part, for the round's sizing of measured
# misses below
proc weak_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set pin [sta::sta_to_db_pin $pin]
    if {$pin eq "NULL"} break
    set inst [$pin getInst]
    if {[$pin isOutputSignal] && [[$inst getMaster] isSequential]} break
    if {[$pin isOutputSignal] && [regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# check session
if {[info exists ::env(ECO_CHECK)]} {
  set_thread_count 1
  lassign $::env(ECO_CHECK) mode corner
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_db $build/6_3_eco_work.odb
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $build/6_3_eco_$corner.spef

  set result [dict create]
  dict set result setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  dict set result setup_ends [sta::endpoint_violation_count max]
  dict set result hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set holds {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_window] {
    lappend holds [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
  dict set result holds $holds
  set setups {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend setups [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] [weak_cells $end]]
  }
  dict set result setups $setups
  dict set result slew [limit_misses max_slew]
  dict set result cap [limit_misses max_capacitance]
  dict set result open [open_nets]
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3

  set file [open $build/6_3_eco_[join $::env(ECO_CHECK) _].result w]
  puts $file $result
  close $file
  exit
}

# the detailed router's result depends on the thread count, which is fixed so that a round repeats
set_thread_count 12

# a stage that stopped with misses left can go on from its last round's database (ECO_RESUME is that
# round's number) instead of repeating the rounds before it
set first_round 1
set source $build/6_2_route.odb
if {[info exists ::env(ECO_RESUME)]} {
  set first_round [expr {$::env(ECO_RESUME) + 1}]
  set source $build/6_3_eco_round$::env(ECO_RESUME).odb
}
read_db $source

# a net named like a cell can't take its parasitics from a SPEF, whose node names read as that cell's
# pins. The clock-tree stage names its trunk and tap nets after their buffers, so they are renamed here
# as in the final stage.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $kit_dont_use
source $kit_platform/setRC.tcl
source flow/layers.tcl
set ::clock_tree_built 1
read_constraints func
free_test_pins
skip_forwarded_hold
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics and checks of a round
# the checks run side by side on the round's database and parasitics.
proc start_session {name check} {
  global build script
  set ::env(ECO_CHECK) $check
  set session [open "|openroad -no_init -exit $script >& $build/6_3_eco_$name.log" w]
  unset ::env(ECO_CHECK)
  return $session
}

proc finish_session {name session} {
  global build
  if {[catch {close $session}]} {
    error "eco: the $name session failed, see $build/6_3_eco_$name.log"
  }
}

proc measure {} {
  global build checks
  write_db $build/6_3_eco_work.odb
  file delete -force $build/6_3_eco_slow.spef $build/6_3_eco_fast.spef
  finish_session extract [start_session extract extract]

  set sessions {}
  foreach check $checks {
    set name [join $check _]
    file delete -force $build/6_3_eco_$name.result
    lappend sessions $name [start_session $name $check]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_3_eco_$corner.spef
  }
  set results {}
  foreach {name session} $sessions {
    finish_session $name $session
    set file [open $build/6_3_eco_$name.result]
    dict set results $name [read $file]
    close $file
  }
  return $results
}

proc summary {results} {
  set setup 1e30
  set hold 1e30
  set slew {}
  set cap {}
  dict for {name result} $results {
    set setup [expr {min($setup, [dict get $result setup])}]
    set hold [expr {min($hold, [dict get $result hold])}]
    lappend slew {*}[dict get $result slew]
    lappend cap {*}[dict get $result cap]
  }
  return [list $setup $hold [llength [lsort -unique $slew]] [llength [lsort -unique $cap]] [measured_opens $results]]
}

proc measured_opens {results} {
  set opens {}
  dict for {name result} $results {
    lappend opens {*}[dict get $result open]
  }
  return [lsort -unique $opens]
}

# hold slack in ns of every endpoint within the window, in this session's view
proc session_holds {} {
  global hold_window
  set holds [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_window] {
    dict set holds [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]
  }
  return $holds
}

# hold by delay cells
# delay cells go in front of the endpoint until its earliest arrival, the least over both corners, has
# grown by the amount needed. An output port's cells go in front of its pad, since a port has no arrival
# of its own to read.
set delay_count 0

proc hold_target {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "eco: no endpoint $name"
  }
  foreach object [get_fanin -to $port -flat -levels 1] {
    if {[get_property $object direction] eq "input"} {
      return $object
    }
  }
  error "eco: no pad input in front of $name"
}

proc earliest_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) * 1e-9}
}

proc delay_endpoint {name needed} {
  global delay_count
  set pin [hold_target $name]
  set start [earliest_arrival $pin]
  set setup_floor [expr {min(0.0, [get_property $pin slack_max])}]
  set added 0.0
  for {set cells 0} {$added < $needed && $cells < 8} {incr cells} {
    incr delay_count
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    set added [expr {[earliest_arrival $pin] - $start}]
    if {[get_property $pin slack_max] < $setup_floor} {
      if {$added < $needed} {
        puts [format "eco: %s short of hold by %.3f ns, since more delay would break setup" $name [expr {($needed - $added) * 1e9}]]
      }
      break
    }
  }
  return $added
}

# fanout of antenna diodes
# a diode loads a net but is no fanout in sign-off. repair_design counts it, and on full_13 it buffered
# 30 nets that were over the limit of 8 only by their diodes, which set the worst setup path of the round
# (-0.632 ns against -0.158 ns before it). Such nets are held from repair_design unless they also miss
# the slew or capacitance limit.
proc hold_diode_fanout {max_fanout repaired} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} continue
      incr loads
      if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$diodes == 0 || $loads <= $max_fanout || $loads - $diodes > $max_fanout} continue
    if {[dict exists $repaired [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

# long wires
# a wire that the router led round a channel can carry several times the load that its pins' spread
# suggests, so the repair's estimate passes it. Its driver then gets a strong buffer, which meets the
# slew limit on such a wire. The capacitance limit needs repeaters along the route, which this does
# not place.
set wire_count 0

proc buffer_long_wires {} {
  global wire_count
  set drivers {}
  foreach kind {max_slew max_capacitance} {
    foreach name [limit_misses $kind] {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq "" || [sta::is_clock [get_pins $name]]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $net
      }
    }
  }
  set count 0
  dict for {driver net} $drivers {
    set cell [get_property [get_cells -of_objects [get_pins $driver]] ref_name]
    if {[regexp {^sg13g2_(buf_8|buf_16|tie)} $cell]} continue
    incr wire_count
    set location {}
    if {[string match sg13g2_IOPad* $cell]} {
      set location [list -location [core_point [sta::sta_to_db_pin [get_pins $driver]]]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net {*}$location -buffer_name eco_wire_$wire_count -net_name eco_wire_net_$wire_count
    incr count
  }
  return $count
}

# a pad's core-side pin lies outside the rows, so its buffer goes to the nearest point 5 um inside the
# core, where the legalizer finds it a site. On full_13 test_mode's pad missed the slew limit at its p2c pin.
proc core_point {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {5 * $dbu}]
  lassign [$iterm getAvgXY] - x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# clock branches on extracted wires
# the clock-tree stage balances its branches on placement parasitics, and the routed wires then move
# each branch by its own amount. Every branch below a clock gate, and every SRAM clock pin, is measured
# here at the slow corner against the median of all register clock pins. A branch that is off by more
# than the tolerance has the delay cells in front of it changed by one size at a time, or gets a new
# one, and the next round measures again. An SRAM's clock pin is aimed at sram_lead before the median,
# as in the clock-tree stage.
set sram_lead 0.3
set branch_tolerance 0.1

# the lead also counts against the skew limit of 0.6 ns. On full_10 an SRAM clock pin ended 0.34 ns
# before its aimed lead and set the skew at 0.635 ns, so no SRAM is aimed earlier than skew_room before
# the latest register clock pin.
set skew_room 0.5
set delay_sizes {sg13g2_buf_2 0.10 sg13g2_dlygate4sd1_1 0.20 sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd3_1 0.56}
set clock_delay_count 0

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# the clock gate above a register clock pin, or NULL for the ungated tree
proc clock_gate_above {pin} {
  set net [$pin getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# the delay cells that feed a branch input, nearest first
proc delay_chain {input} {
  set chain {}
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# one branch moved by about shift ns (positive is later)
proc shift_branch {input shift} {
  global delay_sizes clock_delay_count
  set steps [dict create {*}$delay_sizes]
  set names [dict keys $steps]
  set changed 0
  foreach inst [delay_chain $input] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $names $master]
    if {$index < 0} continue
    set next [expr {$shift > 0 ? $index + 1 : $index - 1}]
    if {$next < 0 || $next >= [llength $names]} continue
    set step [expr {[dict get $steps [lindex $names $next]] - [dict get $steps $master]}]
    if {abs($step) > abs($shift) + 0.05} continue
    replace_cell [$inst getName] [lindex $names $next]
    set shift [expr {$shift - $step}]
    incr changed
    if {abs($shift) < 0.05} break
  }
  if {$shift >= 0.1} {
    incr clock_delay_count
    set name eco_clock_delay_$clock_delay_count
    set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr changed
  }
  return $changed
}

# late branches without delay cells
# on full_15 one copy of g_decimator[7]'s output gate stood 310 um from both its clock driver and the
# buffer that it drives, which sat together in the northeast pocket, and its registers arrived 0.25 ns
# after every other register (clk skew 0.76 ns at slow). A branch that is late and has no delay cell to
# make smaller has its gate, and every buffer below it, moved to the centre of its driver and its loads,
# where that centre is more than relocate_distance um away. The round's placement and route then take
# the moved cells and their nets.
set relocate_distance 40

proc relocate_branch {gate} {
  global relocate_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set queue [list $gate]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$inst findITerm GCLK]
    set input [$inst findITerm CLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm X]
      set input [$inst findITerm A]
    }
    set points {}
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [lrange [$driver getAvgXY] 1 2]
    }
    foreach pin [[$output getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      lappend points [lrange [$pin getAvgXY] 1 2]
      if {[string match clkbuf_* [[$pin getInst] getName]]} {
        lappend queue [$pin getInst]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {hypot($x - $centre_x, $y - $centre_y) <= $relocate_distance * $dbu} continue
    $inst setLocation [expr {round($x - [$box getDX] / 2)}] [expr {round($y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

proc balance_clock_branches {} {
  global sram_lead branch_tolerance skew_room
  set register_arrivals {}
  set branches [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [late_arrival $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set branches $iterm [list $arrival]
      continue
    }
    lappend register_arrivals $arrival
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match eco_skew_* [[$driver getInst] getName]]} continue
    set gate [clock_gate_above $iterm]
    if {$gate ne "NULL"} {
      dict lappend branches [$gate findITerm CLK] $arrival
    }
  }
  set sorted [lsort -real $register_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set moved 0
  set changed 0
  set failed 0
  set relocated 0
  set relocated_cells 0
  dict for {input arrivals} $branches {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram_target [expr {max($median - $sram_lead, [lindex $sorted end] - $skew_room)}]
    set target [expr {[[[$input getInst] getMaster] isBlock] ? $sram_target : $median}]
    set offset [expr {$target - $mean}]
    if {abs($offset) <= $branch_tolerance} continue
    # a delay cell added to a branch without a chain of its own can stop insert_buffer on EST-0104
    # (inconsistent parasitics state), 4 of 26 shifts in full_15's first round. Such a branch is left
    # as it is, and the timing that follows sees it unshifted.
    if {[catch {shift_branch $input $offset} count]} {
      puts "eco: branch [[$input getInst] getName]/[[$input getMTerm] getName] not shifted: $count"
      incr failed
      continue
    }
    if {$count} {
      incr moved
      incr changed $count
    } elseif {$offset < 0 && ![[[$input getInst] getMaster] isBlock]} {
      set count [relocate_branch [$input getInst]]
      if {$count} {
        incr relocated
        incr relocated_cells $count
      }
    }
  }
  puts [format "eco: clock median %.3f ns, range %.3f to %.3f ns, %d branches moved with %d delay cell changes, %d not shifted, %d relocated with %d cells" \
    $median [lindex $sorted 0] [lindex $sorted end] $moved $changed $failed $relocated $relocated_cells]
}

# useful skew
# on full_13 after its first round, 37 of the 41 setup misses were the estimator's scaled registers
# (up to -0.264 ns), whose own paths onward had 5.3 ns or more to spare. A register that misses setup
# and has at least skew_spare ns more onward than it needs gets delay cells in front of its clock pin.
# Its clock pin stays within skew_reach of the median register and 0.55 ns of the earliest clock pin,
# SRAMs included, so that the skew stays within the limit of 0.6 ns and the SRAM clock pins keep their
# aim. Hold at its inputs is paid by the hold step below.
set skew_spare 0.3
set skew_reach 0.4
set skew_span 0.55
set skew_count 0

proc skew_limit {} {
  global skew_reach skew_span
  set arrivals {}
  set earliest 1e30
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [late_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals $arrival
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [expr {min($median + $skew_reach, $earliest + $skew_span)}]
}

proc skew_registers {} {
  global skew_spare skew_count delay_sizes
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    lappend misses [list [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
  }
  set limit [skew_limit]
  set skewed 0
  foreach miss $misses {
    lassign $miss name slack
    if {![regexp {^(.*)/D$} $name -> inst]} continue
    set clock_pin [get_pins -quiet $inst/CLK]
    if {$clock_pin eq ""} continue
    set need [expr {0.05 - $slack}]
    set onward [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {![llength $onward] || [[lindex $onward 0] slack] * 1e9 < $need + $skew_spare} continue
    set start [late_arrival $clock_pin]
    # each cell is the largest of the clock step's sizes whose delay still fits under the limit
    set cells 0
    while {[late_arrival $clock_pin] - $start < $need && $cells < 3} {
      set room [expr {$limit - [late_arrival $clock_pin]}]
      set cell ""
      foreach {master step} $delay_sizes {
        if {1.5 * $step <= $room} {
          set cell $master
        }
      }
      if {$cell eq ""} break
      incr skew_count
      incr cells
      insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name eco_skew_$skew_count \
        -net_name eco_skew_net_$skew_count

      # a cell that still passes the limit becomes the fastest clock buffer
      if {[late_arrival $clock_pin] > $limit} {
        set driver [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
        replace_cell [[$driver getInst] getName] sg13g2_buf_16
        break
      }
    }
    if {$cells} {
      incr skewed
    }
  }
  set latest 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set latest [expr {max($latest, [late_arrival $pin])}]
  }
  puts [format "eco: %d of %d setup misses given a later clock, limit %.3f ns, latest clock pin %.3f ns" \
    $skewed [llength $misses] $limit $latest]
}

# buffer runs on missing paths
# repair_design buffers a net of some hundred loads as a chain of buffers, and on full_16 the decimators'
# comb select passed eight buffers and an inverter (1.6 ns) before the four registers that ended the ECO
# stage 0.055 ns short, where sizing had nothing left. On each missing path, the first load after a run of
# two or more buffers is moved onto the earliest net of that run that drives fewer than eight loads,
# diodes not counted, so that it skips the buffers after that net.
proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc shorten_buffer_runs {} {
  set moved 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $::repair_margin] {
    lappend endpoints [$path pin]
  }
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {$path eq "" || [$path slack] * 1e9 >= $::repair_margin} continue
    # the path's pins run from the endpoint back through the launch clock's tree, so the data part is
    # what lies after the launching register's output
    set pins {}
    foreach pin [[$path path] pins] {
      set pin [sta::sta_to_db_pin $pin]
      if {$pin eq "NULL"} break
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isSequential]} break
      set pins [linsert $pins 0 $pin]
    }
    set run {}
    foreach pin $pins {
      set master [[$pin getInst] getMaster]
      if {[$pin isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        lappend run $pin
        continue
      }
      if {[$pin isOutputSignal]} continue
      if {[llength $run] >= 2 && [[$pin getNet] getSigType] ne "CLOCK"} {
        foreach input [lrange $run 0 end-1] {
          set source [$input getNet]
          set driver [$source getFirstOutput]
          if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
          if {[load_count $source] >= 8} continue
          $pin disconnect
          $pin connect $source
          incr moved
          break
        }
      }
      set run {}
    }
  }
  puts "eco: $moved loads moved past buffer runs"
}

# measured misses that the session does not see
# on full_16's fifth round the session repaired to its margin and saw nothing on the path to
# u_reg_file.rsp_wdata[29], which the measurement found -0.033 ns short through two sg13g2_buf_1 and
# two sg13g2_buf_2 fanout buffers of 0.5 to 0.7 ns each, and its own worst path to that endpoint ran
# through other cells. So each check session names the buffers and inverters of size 1 and 2 on the
# data part of every path that it finds short, and the round sizes them to 4.
proc upsize_measured_paths {results} {
  set names {}
  dict for {name result} $results {
    foreach miss [dict get $result setups] {
      lappend names {*}[lindex $miss 2]
    }
  }
  set resized 0
  foreach name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    if {![regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} continue
    replace_cell $name sg13g2_${kind}_4
    incr resized
  }
  puts "eco: $resized buffers and inverters on measured setup misses sized to 4"
}

# the instances and the pins of every net, to find what a repair changed
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap pin [$net getITerms] { $pin getName }]]
  }
  return [list $cells $nets]
}

proc touched_nets {before} {
  lassign $before cells nets
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap pin [$net getITerms] { $pin getName }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name $net
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $state} {
        dict set touched $name $net
        break
      }
    }
  }
  return [dict values $touched]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# routing of the changed nets
# a pin that the router finds no access point for stops it (DRT-1231), also on an untouched net. That
# net loses its wires and the route runs again. The router reports its violations after every pass, so
# that a route that stalls shows where.
# On full_13 the route after the first round's diodes fell from 1,464 violations to 89 in seven passes,
# all in one 60 x 30 um spot of the estimator, and from then on each pass took 12 minutes in that one
# tile. So a route stops after route_passes passes, the nets in and around its violations lose their wires,
# and it runs again, as the first route of a round does for the nets it changed.
set route_passes 8

# the nets named in the violations, and the nets of every cell within violation_reach of one. On
# full_13 four violations on three nets in the estimator came back after each of three routes of those
# nets alone, since their neighbours' wires held the same place.
set violation_reach 5

proc violation_nets {} {
  global build violation_reach
  set file [open $build/6_3_eco_drc.rpt]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$violation_reach * $dbu}]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {$x0 * $dbu - $reach}] [expr {$y0 * $dbu - $reach}] [expr {$x1 * $dbu + $reach}] [expr {$y1 * $dbu + $reach}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
      break
    }
  }
  set signal {}
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend signal $net
    }
  }
  return $signal
}

proc route {} {
  global build route_passes
  set access_retries 0
  set stall_retries 0
  while {1} {
    file delete -force $build/6_3_eco_drc.rpt
    if {![catch {detailed_route -output_drc $build/6_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes -verbose 1} message]} {
      set count [drc_count]
      if {$count == 0 || $stall_retries >= 3} {
        return
      }
      incr stall_retries
      set nets [violation_nets]
      puts "eco: $count violations left after $route_passes passes, [destroy_wires $nets] of their [llength $nets] nets routed again"
      continue
    }
    set nets {}
    foreach {- inst_name} [regexp -all -inline {No access point for (\S+)/[^/\s]+} $message] {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} continue
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$pin getNet]
        }
      }
    }
    incr access_retries
    if {$access_retries > 2 || ![llength $nets]} {
      error "eco: detailed route failed: $message"
    }
    puts "eco: [destroy_wires $nets] nets routed again after: $message"
  }
}

proc drc_count {} {
  global build
  if {![file exists $build/6_3_eco_drc.rpt]} {
    error "eco: the router wrote no violation report"
  }
  set file [open $build/6_3_eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# legalization of the new and resized cells
# with every other cell held, a resized cell in a full region went to the nearest free site, a median of
# 12 um and up to 108 um away on full_11, and took its sizing's gain with it. Cells within 20 um and two
# rows of a changed one may move aside as well. Legalizing full_11's round this way kept every resized
# cell within 17 um of its site (median 0) and moved 377 neighbours by 6 um on average, whose nets are
# then routed again too. All other cells keep their sites.
set neighbour_window 20

proc place_changed {before} {
  global neighbour_window
  lassign $before cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {$neighbour_window * $dbu}]
  set windows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
      dict lappend windows $r [expr {$x - $reach}] [expr {$x + $reach}]
    }
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells $name] || [lrange [dict get $cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lassign [$inst getLocation] x y
    set near 0
    foreach {left right} [expr {[dict exists $windows [expr {$y / $row_height}]] ? [dict get $windows [expr {$y / $row_height}]] : {}}] {
      if {$x >= $left && $x <= $right} {
        set near 1
        break
      }
    }
    if {$near} {
      incr free
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: $free neighbours of changed cells free to move"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc report_round {round results antenna drc minutes} {
  lassign [summary $results] setup hold slew cap opens
  puts [format "eco: round %d setup %.3f ns hold %.3f ns slew misses %d cap misses %d antenna nets %s drc %s open nets %d (%.0f min)" \
    $round $setup $hold $slew $cap $antenna $drc [llength $opens] $minutes]
  return [expr {$setup >= $::setup_margin && $hold >= 0 && $slew == 0 && $cap == 0 && [llength $opens] == 0}]
}

# resumed stage
# the names of the stage's own cells go on from the highest number in the resumed database
if {$first_round > 1} {
  foreach {counter prefix} {delay_count eco_hold_ wire_count eco_wire_ clock_delay_count eco_clock_delay_ skew_count eco_skew_} {
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number]} {
        set $counter [expr {max([set $counter], $number)}]
      }
    }
  }
  puts "eco: resumed after round [expr {$first_round - 1}] from $source"
}

# rounds
# a round took 104 minutes on full_10 and 140 on full_11 at six threads, and about 35 and 15 minutes at
# twelve on full_13 and full_14, most of it in detailed routes, and 7 to 23 minutes on full_16. Six
# rounds are the default, so that what the first leaves (a few hold or slew pins) and what each reroute
# moves (full_14's second round left one estimator register at -1.2 ps, full_16 needed six rounds to
# close) are repaired in the same make signoff. A round that is clean, with setup at the margin, ends
# the loop, and ECO_ROUNDS sets another count.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 6}]
set start [clock seconds]
set results [measure]
set antenna [check_antennas -report_file $build/6_3_eco_antenna.rpt]
set clean [report_round 0 $results $antenna "-" [expr {([clock seconds] - $start) / 60.0}]]

for {set round $first_round} {!$clean && $round <= $rounds} {incr round} {
  set start [clock seconds]
  remove_fillers
  set before [snapshot]

  # nets that the repair changes take the placement estimate until the next extraction, and the
  # extracted parasitics are read over it. The global route's estimate must be in place when the
  # incremental route starts, and the placement estimate follows it: in any other order repair_design
  # stops on EST-0104 or repair_timing on GRT-0703. The global route's estimate itself would stop
  # repair_design (RSZ-0074) wherever the stored guides do not reach a pin, as they do not at the SRAMs.
  # The clock branch step comes before the placement estimate: resized and added clock cells after it
  # stopped repair_design on EST-0104 (inconsistent parasitics state).
  suppress_message EST 26
  estimate_parasitics -global_routing
  global_route -start_incremental
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_3_eco_$corner.spef
  }
  set hold_before [session_holds]

  # the legalizer has to be set up before the first cell is added: a delay cell inserted before any
  # legalization stopped OpenROAD on full_12 (a floating-point exception in dpl pointOffMacro). Every
  # cell is held, so nothing moves.
  set held [lock_placed]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  balance_clock_branches
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_3_eco_$corner.spef
  }
  skew_registers

  # hold as sign-off measured it; this session's view before any change is hold_before
  set measured [dict create]
  dict for {name result} $results {
    foreach miss [dict get $result holds] {
      lassign $miss endpoint slack
      if {![dict exists $measured $endpoint] || [dict get $measured $endpoint] > $slack} {
        dict set measured $endpoint $slack
      }
    }
  }

  # repair on the extracted wires
  # every new cell and net has to be fitted into the routed layout, so the setup repair only sizes
  # cells and swaps pins.
  # slew is repaired with a margin. After full_11's round, four wires of about 600 um missed the slew
  # limit by 0.01 to 0.10 ns in the measurement, though this view had passed them.
  set repaired [dict create]
  dict for {name result} $results {
    foreach miss [concat [dict get $result slew] [dict get $result cap]] {
      dict set repaired [get_full_name [get_nets -of_objects [get_pins $miss]]] 1
    }
  }
  set held [hold_diode_fanout 8 $repaired]
  puts "eco: [llength $held] nets over the fanout limit only by their diodes held from repair_design"
  repair_design -slew_margin 10
  disable_scan_head_checks
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "eco: [buffer_long_wires] long wires given a driver buffer"
  repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -sequence sizeup,swap
  disable_scan_head_checks
  shorten_buffer_runs
  upsize_measured_paths $results

  # hold from the measurement sessions
  # this session's own hold view is not sign-off's. With both corners loaded, the divided clocks take
  # the slow corner's latency at the fast one, and on the rows trial repair_timing -hold found 154
  # endpoints where sign-off found 12 (runs/eco_stage.rst). So an endpoint's slack is the one that a
  # measurement session found, less what the changes above have cost it in this session's view. An
  # endpoint outside the measured window counts at the window's edge.
  set hold_after [session_holds]
  set needs [dict create]
  foreach endpoint [lsort -unique [concat [dict keys $measured] [dict keys $hold_after]]] {
    set slack [expr {[dict exists $measured $endpoint] ? [dict get $measured $endpoint] : $hold_window}]
    set earlier [expr {[dict exists $hold_before $endpoint] ? [dict get $hold_before $endpoint] : $hold_window}]
    set later [expr {[dict exists $hold_after $endpoint] ? [dict get $hold_after $endpoint] : $hold_window}]
    set need [expr {$hold_margin - $slack + max(0.0, $earlier - $later)}]
    if {$need > 0} {
      dict set needs $endpoint $need
    }
  }
  set padded 0
  dict for {endpoint need} $needs {
    if {$need <= 0} continue
    delay_endpoint $endpoint [expr {$need * 1e-9}]
    incr padded
  }
  puts "eco: $padded hold endpoints given delay cells"

  place_changed $before
  global_route -end_incremental -allow_congestion
  set touched [touched_nets $before]
  # a round changes hundreds of nets, and a count near the whole design means a fault in the stage
  if {[llength $touched] > 10000} {
    error "eco: round $round would route [llength $touched] nets again"
  }
  puts "eco: round $round, [llength $touched] nets changed, [destroy_wires $touched] of them still had wires"
  write_db $build/6_3_eco_placed.odb
  route

  # antennas
  # rerouted nets can break the rule again. Every cell is held while the diodes are placed, so that
  # only the diodes' nets are routed again.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set antenna [check_antennas -report_file $build/6_3_eco_antenna.rpt]
    if {$antenna == 0} break
    set diodes_before [snapshot]
    set locked [lock_placed]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    destroy_wires [touched_nets $diodes_before]
    route
  }
  set antenna [check_antennas -report_file $build/6_3_eco_antenna.rpt]

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  set drc [drc_count]
  if {$drc > 0} {
    write_db $build/6_3_eco_failed.odb
    error "eco: round $round left $drc router violations ($build/6_3_eco_drc.rpt)"
  }

  set results [measure]

  # nets in pieces
  # the router reported no violation after full_10's round, yet had left both clock trunk nets that it
  # rerouted in two pieces, at the next trunk buffer's input, which sign-off's LVS found. Such a net
  # loses its wires and is routed again.
  for {set pass 1} {$pass <= 2 && [llength [measured_opens $results]]} {incr pass} {
    set opens [measured_opens $results]
    puts "eco: [llength $opens] nets in pieces routed again: [join $opens]"
    destroy_wires [lmap name $opens {[ord::get_db_block] findNet $name}]
    route
    set antenna [check_antennas -report_file $build/6_3_eco_antenna.rpt]
    set drc [drc_count]
    if {$drc > 0} {
      write_db $build/6_3_eco_failed.odb
      error "eco: round $round left $drc router violations ($build/6_3_eco_drc.rpt)"
    }
    set results [measure]
  }
  if {[llength [measured_opens $results]]} {
    write_db $build/6_3_eco_failed.odb
    error "eco: round $round left nets in pieces: [join [measured_opens $results]]"
  }
  set clean [report_round $round $results $antenna $drc [expr {([clock seconds] - $start) / 60.0}]]

  # a later round that stops leaves this one to resume from
  write_db $build/6_3_eco_round$round.odb
}
if {!$clean} {
  puts "eco: stopped after [expr {$round - 1}] rounds with misses left or setup under the margin of $setup_margin ns"
}

# reports
lassign [summary $results] setup hold
puts [format "routed worst slack: setup %.3f ns, hold %.3f ns" $setup $hold]
dict for {name result} $results {
  puts [format "eco: %s setup %.3f ns (%d endpoints) hold %.3f ns" $name [dict get $result setup] \
    [dict get $result setup_ends] [dict get $result hold]]
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/6_3_eco_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/6_3_eco_hold.rpt

write_db $build/6_3_eco.odb
file delete -force $build/6_3_eco_work.odb
