# setup repair and rebuffer chains
# the resizer's buffering can string dozens of sg13g2_buf_1 rebuffer cells in series, about 0.13 ns each,
# onto a side path and then stop on it. After each repair, such chains are taken out and the paths
# repaired once more. Repairing them by sizing, pin swaps and cloning alone left placement at -1.97 ns
# (TNS -516) against -1.17 ns (TNS -97), so the second repair may buffer again. Global route, where the
# chains grow longest (42 on one path of the rows trial) and where taking them out stopped OpenROAD,
# repairs without buffering from the start.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
          lappend names [$inst getName] [[$driver getInst] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc repair_setup {parasitics args} {
  repair_timing -setup {*}$args
  set chained [rebuffer_chains]
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup {*}$args
  }
}
