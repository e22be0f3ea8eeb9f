source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/3_pdn.odb
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
set_dont_use $kit_dont_use
source $kit_platform/setRC.tcl
source flow/layers.tcl
source flow/repair.tcl

# nets between a pad and its port carry the board's load, which no buffer in the core can help.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# global placement
# openROAD's timing-driven mode stops inside its resizer on this design (an assertion in
# requiredCmp::requiredsSave), so placement is driven by wire length, and timing is repaired after
# legalization at the slow corner.
# The cell area grows by about 27% after this point (tie cells, repair buffers, the clock tree's
# buffers and delay cells, the reset tree), from 52% to 66% of the core less the macros on full_11.
# At a target density of 0.65 the estimator's register file above the south SRAM row went from 55-65%
# here to 95-111% after the clock tree, where the ECO round's resized cells moved up to 108 um and its
# router stalled at 255 violations. The target is therefore held close to the average.
global_placement -density 0.55

# coefficient SRAM pin registers
# left to the placer, the read registers went towards their loads, and their wires crossed other SRAMs or
# left long nets on the SRAMs' weak outputs. Every cell of a coefficient SRAM wrapper moves in front of
# the SRAM's pin edge: into the middle of the channel where two SRAMs face each other, or into a band
# just outside the halo where the SRAM faces the open logic. A cell on a net of two or three pins with an
# SRAM pin goes to that pin's x, and any other cell keeps its own x, within the SRAM's extent.
# Legalization spreads them. Clamped at their own x, as up to full_14, about 60 cells of the two eastern
# SRAMs stood at the west end of their SRAM, at the mouth of the row's gap that the south and north
# pads' wires pass: legalized, the bins there were 80 to 95% full against about 55% elsewhere in the
# band, and the detailed router's last violations of the baseline ECO round lay there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {20 * $dbu}]
set band [expr {20 * $dbu}]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" ? $inst : [continue]}}]
foreach sram $srams {
  set box [$sram getBBox]
  set facing_up [expr {[$sram getOrient] eq "MX"}]
  set edge [expr {$facing_up ? [$box yMax] : [$box yMin]}]
  set far {}
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $sram || [$other_box xMin] != [$box xMin]} continue
    set other_edge [expr {$facing_up ? [$other_box yMin] : [$other_box yMax]}]
    if {$facing_up ? $other_edge > $edge : $other_edge < $edge} {
      if {$far eq {} || abs($other_edge - $edge) < abs($far - $edge)} {
        set far $other_edge
      }
    }
  }
  if {$far ne {} && abs($far - $edge) < 400 * $dbu} {
    set middle [expr {($edge + $far) / 2}]
  } else {
    set middle [expr {$facing_up ? $edge + $halo + $band / 2 : $edge - $halo - $band / 2}]
  }
  set prefix [string range [$sram getName] 0 [string last . [$sram getName]]]
  array unset pin_x
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} continue
    set pin_box [$pin getBBox]
    set pin_x([$net getId]) [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set moved 0
  set at_pin 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string first $prefix [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [info exists pin_x([$net getId])]} {
        set x $pin_x([$net getId])
        incr at_pin
        break
      }
    }
    set x [expr {max([$box xMin] + 5 * $dbu, min($x, [$box xMax] - 20 * $dbu))}]
    $inst setLocation $x $middle
    incr moved
  }
  puts "placement: $moved cells of [string trimright $prefix .] moved before the pin edge at y [expr {$middle / $dbu}], $at_pin of them to their SRAM pin's x"
}
write_db $build/4_1_global_place.odb

# scan chains
# the constraints are read once the chains exist, since they name the chains' first registers.
source flow/scan_chains.tcl
read_constraints func
free_test_pins

# tie cells
# every kit flop has a reset pin, so synthesis ties the reset of each flop without one to a single tie
# cell: one net of some 7,000 pins across the whole core. Each tied pin now gets a tie cell of its own
# beside it (7,051 high and 880 low).
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# electrical repair
estimate_parasitics -placement
repair_design
disable_scan_head_checks

# legal placement and timing repair
detailed_placement
estimate_parasitics -placement
repair_setup -placement
disable_scan_head_checks
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that placement added
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner, clocks ideal
estimate_parasitics -placement
check_constrained
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/4_place_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/4_place_hold.rpt

write_db $build/4_place.odb
