set_thread_count 1
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/foggia"}]
set bad_input [expr {[info exists ::env(BAD_INPUT)] ? $::env(BAD_INPUT) : "$build/bad_input.odb"}]
read_db $build/4_place.odb
set block [ord::get_db_block]

# north row SRAM turned to face the pad ring
set macro [$block findInst u_core.u_coef_ram1.u_sram]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# clk and rst_n pads swapped
proc pad_of {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [$pin getInst]
    }
  }
}
set first [pad_of clk]
set second [pad_of rst_n]
set first_place [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_place
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM

# blockage over the upper capture channel removed
set upper [[$block findInst u_core.u_capture_ram0.u_sram] getBBox]
set removed 0
foreach blockage [$block getBlockages] {
  set channel [$blockage getBBox]
  if {[$channel yMax] == [$upper yMin] && [$channel xMin] == [$upper xMin]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "$removed blockages found over the channel under u_core.u_capture_ram0.u_sram"
}

write_db $bad_input
