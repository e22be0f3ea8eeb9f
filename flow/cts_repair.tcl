source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/5_1_cts_tree.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $kit_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $kit_dont_use
source $kit_platform/setRC.tcl
source flow/layers.tcl
source flow/repair.tcl

# timing with the tree
# the constraints are read again with the tree built, so that port delays count from the registers' mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_constraints func
free_test_pins
skip_forwarded_hold
source flow/reset_tree.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair
# the gate copies add loads to every enable net, so electrical repair comes first.
repair_design
disable_scan_head_checks
repair_setup -placement -repair_tns 100
disable_scan_head_checks
repair_timing -hold -hold_margin 0.05
detailed_placement

# sizing after legalization
# the repairs place their buffers on top of other cells, and legalization then spreads them over the
# rows. On the rows floorplan that took setup from -0.22 ns at the end of the repair to -1.43 ns (TNS
# -214). A sizing-only repair on the legalized placement brings it back to -0.09 ns (TNS -1.8) without
# new cells (runs/cts_legalization.rst).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
disable_scan_head_checks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/5_cts_hold.rpt

write_db $build/5_cts.odb
