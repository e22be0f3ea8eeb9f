source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/5_cts.odb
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

# clock pad net
# the trunk's double-width rule on the net from the clock pad puts a 0.4 um wire on the pad's 0.29 um
# p2c pin, which lies inside the pad's Metal2 obstruction. The router accepts it, and sign-off found two
# Metal2 shorts there on full_10. That net keeps the default width.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      puts "clock pad net [$net getName] without the trunk rule"
    }
  }
}

# global route
# the lower layers are derated a little more than the upper ones, for the detailed router's pin access.
# Stronger derating (0.65, 0.5, 0.15 and 0.15) took most wire off Metal2 and Metal3, but on the rows
# floorplan the route then needed 17 extra iterations against overflow, and its detours took setup
# from -0.26 ns at placement to -5.59 ns against -1.24 ns with these values (runs/route_layers.rst).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
tee -variable grt_log [list global_route -congestion_report_file $build/6_1_grt_congestion.rpt -allow_congestion -verbose]
set overflow -1
foreach line [split $grt_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[-\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}

# the incremental route prints no congestion table, so its overflow is summed from its report. Without
# a report the overflow stays as the last route found it.
proc finish_incremental_route {overflow} {
  global build
  file delete -force $build/6_1_grt_congestion.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $build/6_1_grt_congestion.rpt
  if {![file exists $build/6_1_grt_congestion.rpt]} {
    return $overflow
  }
  set report [open $build/6_1_grt_congestion.rpt]
  set overflow 0
  foreach line [split [read $report] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $report
  return $overflow
}

# repair on the routed wires
# placement sees a wire into a coefficient channel as a straight line across the SRAM beside it, but the
# route goes round through the channel's mouth, up to three times as long. Small gates then drove 0.3 pF
# into the channels, with 3 to 6 ns of slew (setup -4.36 ns before this repair, run grt_7). Wires are
# repaired here, on the global route's parasitics, and the changed nets are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
disable_scan_head_checks
# buffer removal in the incremental route stopped it with GRT-0228 (an edge usage of 65535) on the rows
# floorplan, and buffering strings rebuffer chains (flow/repair.tcl). Without both, the rows floorplan
# ended at -0.93 ns (TNS -88) against -1.24 ns (TNS -183).
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
disable_scan_head_checks
repair_timing -hold -hold_margin 0.05

# weak fanout buffers
# fanout buffers of the two smallest sizes on failing paths go to sg13g2_buf_4: on full_11 four
# of them in series took 2.1 ns of its worst path, and sizing had passed them by. This comes before the
# fresh estimate below: sized after it, the next repair_timing stopped on EST-0104.
set weak_buffers 0
foreach pin [get_pins -hierarchical -filter "direction == output" */X] {
  if {[get_property $pin slack_max] >= 0 || [get_property $pin slew_max] < 0.3} continue
  set cell [get_cells -of_objects $pin]
  if {![regexp {^sg13g2_buf_[12]$} [get_property $cell ref_name]]} continue
  if {[sta::is_clock $pin]} continue
  replace_cell [get_full_name $cell] sg13g2_buf_4
  incr weak_buffers
}
puts "weak buffers sized up: $weak_buffers"

# weak drivers on failing paths
# a gate of the weakest size that drives a long routed wire on a failing path often has no larger size
# in the kit (sg13g2_a22oi_1, nand3b_1, o21ai_1), so sizing cannot help it. On full_10 such an a22oi_1
# drove its wire in 1.25 ns on the worst path. Each gets a buffer at its output here, where new cells
# cost no detailed routing, and sizing runs once more behind them (-0.99 to -0.75 ns, TNS -186 to -32,
# on full_10's clock-tree database). The gates are chosen by their slew on the repaired wires, so the
# parasitics are estimated afresh first.
estimate_parasitics -global_routing
set weak_drivers 0
foreach pin [get_pins -hierarchical -filter "direction == output" */Y] {
  if {[get_property $pin slack_max] >= 0 || [get_property $pin slew_max] < 0.6} continue
  if {![regexp {_1$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [sta::is_clock $pin]} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  incr weak_drivers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name grt_weak_$weak_drivers -net_name grt_weak_net_$weak_drivers
}
puts "weak drivers buffered: $weak_drivers"
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
disable_scan_head_checks

# no optimize_mirroring here: after it, the incremental route stopped with GRT-0228 (an edge usage of
# 65535, an underflow) in run grt_8. The incremental route stops on any overflow (GRT-0116, run grt_9)
# unless it is allowed, like the first route, so that the database can be read.
detailed_placement
check_placement -verbose
global_connect
set overflow [finish_incremental_route $overflow]

# second repair on the legalized and rerouted wires
# the repair's own view (-0.68 ns, TNS -25 on full_11) was far from a fresh estimate after legalization
# and the incremental route (-0.80 ns, TNS -219), so sizing runs once more on the rerouted wires. Both
# steps together took full_11's clock-tree database to -0.71 ns, TNS -35 (runs/grt_repair.rst).
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
disable_scan_head_checks
detailed_placement
check_placement -verbose
global_connect
set overflow [finish_incremental_route $overflow]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# antennas
# diodes go in on the global route's wires, and only the nets that their legalization touched are
# routed again. A full second route undid the repair's routes: setup went from -0.99 ns after the
# repair to -1.69 ns (TNS -186 to -420) on full_10, against -0.78 ns (TNS -92) this way.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
set overflow [finish_incremental_route $overflow]

# timing at global route
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/6_1_grt_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/6_1_grt_hold.rpt

write_db $build/6_1_grt.odb
puts "global route overflow: $overflow"
if {$overflow < 0} {
  error "no overflow figure in the global route's report"
}
