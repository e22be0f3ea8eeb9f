source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

# one corner per session, since a session with several corners gives every view the slow corner's
# clock-to-output.
set corner $::env(CORNER)
read_db $build/6_final.odb
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
source $kit_platform/setRC.tcl
set ::clock_tree_built 1
read_constraints func

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/6_final_$corner.spef
write_timing_model -library_name foggia_$corner $build/6_final_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $build/6_final.sdc
}
