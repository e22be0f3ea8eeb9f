source flow/kit.tcl
set_thread_count 12
set build $::env(BUILD)

read_db $build/6_1_grt.odb
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
source $kit_platform/setRC.tcl
source flow/layers.tcl

# detailed route
# the router's violations after each iteration go to 6_2_route_drc.rpt-N.rpt, so that the places where
# late iterations work are known.
detailed_route \
  -output_drc $build/6_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1
write_db $build/6_2_1_detailed.odb

# antennas
# diodes go in once the wires are drawn, only on the nets that break the rule, and those nets are routed
# again. Repaired after global routing with a 30% margin, 432 nets took 398 diodes, and the incremental
# reroute of the 28,137 nets that the diodes' legalization touched had not finished after 25 minutes.
set antenna_nets [check_antennas -report_file $build/6_2_route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $build/6_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $build/6_2_route_antenna.rpt
}

# fill cells
# plain fill only, since the kit's decap cells break rule M1.b next to some cells. Fill goes in last, so
# that the diodes find room; fill cells have no signal pins, so the wires stay as they are.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/6_2_route.odb
