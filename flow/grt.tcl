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

# global route
# the lower layers are derated a little more than the upper ones, for the detailed router's pin access.
# At 0.65 and 0.5 on Metal2 and Metal3, and at 0.5 and 0.4, the route had not converged after thirty
# extra iterations; at 0.3, 0.2, 0.1 and 0.1 it ends with its overflow at the coefficient channels' east
# mouths. The run goes on through congestion so that its report and database can be read.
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
