source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 12
set build $::env(BUILD)

read_db $build/6_2_route.odb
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

# timing on the routed wires
proc routed_timing {} {
  global kit_platform
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "routed worst slack: setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  return [list $setup $hold]
}
lassign [routed_timing] setup hold

# repair round
# only cells that the repair adds, resizes or moves lose their wires, and the router draws those again.
if {$setup < 0 || $hold < 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  # the incremental route stops on any overflow unless it is allowed (GRT-0116 at global route)
  global_route -end_incremental -allow_congestion

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  detailed_route \
    -output_drc $build/6_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  # rerouted nets can break the antenna rule again; the diodes go in before the fill, as in routing.
  if {[check_antennas -report_file $build/6_3_eco_antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_connect
    detailed_route \
      -output_drc $build/6_3_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  routed_timing
}
check_antennas -report_file $build/6_3_eco_antenna.rpt

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/6_3_eco_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/6_3_eco_hold.rpt

write_db $build/6_3_eco.odb
