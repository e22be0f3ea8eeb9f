# setup repair without rebuffer chains
# the resizer's buffering strings dozens of sg13g2_buf_1 rebuffer cells in series, about 0.13 ns each,
# onto a path and then stops on it: 42 of them on the worst path at global route of the rows floorplan
# (5.6 ns). After the normal repair, such chains are taken out and the paths are repaired again by sizing,
# pin swaps and cloning alone, which strings no chains. Taken out at global route, the chains stopped
# OpenROAD, so that stage repairs without buffering from the start.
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

proc repair_setup {parasitics} {
  repair_timing -setup -repair_tns 100
  set chained [rebuffer_chains]
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup -repair_tns 100 -skip_buffering
  }
}
