source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 4

set database $::env(FIGURES_DB)
set corner $::env(FIGURES_CORNER)
set out $::env(FIGURES_OUT)
set spef_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
file mkdir $out

read_db $database
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints func
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics as sign-off extracts them
# cut resistances from sign-off, one nominal extraction, capacitance scaled by the corner through the
# SPEF's unit
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$spef_name.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
exec sed -i "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $out/$spef_name.spef
read_spef $out/$spef_name.spef

# timing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
report_tns
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
tee -variable cap_report -quiet {report_check_types -max_capacitance -violators}
# the pad pins that drive the board are left out, as in sign-off, since the output pads' Liberty limits
# lie below any board load
proc core_misses {report} {
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $report] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      error "violator '$pin' is no pin"
    }
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $object] ref_name]]} {
      incr count
    }
  }
  return $count
}
set slew_misses [core_misses $slew_report]
set cap_misses [core_misses $cap_report]
report_checks -path_delay max -format full_clock_expanded -digits 3 > $out/${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $out/${corner}_hold.rpt

puts [format "figures: corner %s setup %.3f ns tns %.1f ns hold %.3f ns slew_misses %d cap_misses %d" \
  $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $slew_misses $cap_misses]
