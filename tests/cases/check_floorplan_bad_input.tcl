read_db build/foggia/4_place.odb
set block [ord::get_db_block]

set macro [lindex [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  set inst
}]] 0]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
$macro setPlacementStatus FIRM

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

write_db build/foggia/bad_input.odb
