source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 8
set build $::env(BUILD)

# netlist and views
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design foggia
set_dont_use $kit_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
# ABC's buffers are sized for no placement, so repair puts back only those that the layout needs.
remove_buffers

# scan flops
# every flop is swapped for its scan twin here, because scan_replace fails once the power grid is built.
scan_replace
read_constraints func

# core size
# utilization counts standard cells, scan flops included, over the core less the macros.
set target_utilization 0.52
set site_width 0.48
set row_height 3.78
set track_y 0.42
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] coef_width coef_height
lassign [master_size RM_IHPSG13_1P_1024x32_c2_bm_bist] capture_width capture_height

# the two capture pairs on the east edge, with their halos and a gap between them, set the smallest core.
# the two coefficient pairs stand back to back, 4 um apart, so that the macros' edge shapes never touch.
# Every wire of a coefficient channel leaves it through its east mouth, since the SRAMs block Metal2 to
# Metal4 and Metal3 runs along the channel: with 100 um channels the global route overflowed there
# (453 after 50 iterations), so the channels are 150 um.
set macro_halo 20.0
set coef_channel 150.0
set coef_pair_gap 4.0
set capture_channel 60.0
set capture_gap_min 20.0
set host_width_min 100.0
set capture_stack [expr {2 * (2 * $capture_height + $capture_channel) + 2 * $macro_halo + $capture_gap_min}]
set north_row [expr {$coef_width + $capture_width + 2 * $macro_halo + $host_width_min}]
set core_side [expr {max(sqrt($cell_area / $target_utilization + $macro_area), $capture_stack, $north_row)}]

# the outline was fixed with the RTL freeze at the core that full_14's netlist needed at 52%: 3,800 sites
# by 483 rows, 1,824.00 x 1,825.74 um, in a die of 2,526 um. A later netlist keeps it: a smaller one
# (release 1.2's clock gates take out the enable multiplexers) runs at a lower utilization, and one that
# needs more than the frozen core stops here, since the die is a goal of the specification.
set frozen_sites 3800
set frozen_rows 483
set core_width [expr {$frozen_sites * $site_width}]
set core_height [expr {$frozen_rows * $row_height}]
if {$core_side > $core_width + 1e-6 || $core_side > $core_height + 1e-6} {
  error [format "floorplan: the netlist needs a core side of %.2f um, more than the frozen core of %.2f x %.2f um" \
    $core_side $core_width $core_height]
}

# die size
# at most twenty pads a side, 80 um wide each, with a filler wherever two supply pads would abut, set the die
# unless the core needs more.
set pad_width 80.0
set pad_height 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set supply_gap 1.0
set ring_space 30.0

# pads are listed from the southwest corner, west and east sides from south to north, north and south
# sides from west to east. Signal pads go by their port, supply pads by their instance.
set pad_order(west) {
  clk rst_n trip_n[0] trip_n[1] trip_n[2] trip_n[3] mod_clk0 mod_data[0] mod_data[1] mod_data[2] mod_data[3]
  u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west u_pad_iovss_west mod_clk1 mod_data[4] mod_data[5] mod_data[6] mod_data[7]
}
set pad_order(north) {
  test_mode scan_en u_pad_vdd_north_0 u_pad_vss_north_0 hrst_n hclk hrx_frame hrx_data[0] hrx_data[1] hrx_data[2]
  hrx_data[3] htx_clk htx_frame htx_data[0] htx_data[1] htx_data[2] htx_data[3] u_pad_vss_north_1 u_pad_vdd_north_1 fault_n
}
set pad_order(south) {
  gate_h[0] gate_l[0] gate_h[1] gate_l[1] gate_h[2] gate_l[2] u_pad_vss_south_0 u_pad_vdd_south_0 u_pad_iovss_south
  u_pad_iovdd_south u_pad_vdd_south_1 u_pad_vss_south_1 gate_h[3] gate_l[3] gate_h[4] gate_l[4] gate_h[5] gate_l[5]
}
set pad_order(east) {
  gate_h[6] gate_l[6] gate_h[7] gate_l[7] gate_h[8] gate_l[8] u_pad_iovss_east u_pad_iovdd_east u_pad_vdd_east
  u_pad_vss_east gate_h[9] gate_l[9] gate_h[10] gate_l[10] gate_h[11] gate_l[11]
}

# the pad cell behind a port or a supply pad's name
proc pad_instance {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no pad for $name"
    }
    return [$inst getName]
  }
  foreach pin [[$port getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [[$pin getInst] getName]
    }
  }
  error "port $name reaches no pad"
}

proc pad_kind {name} {
  set inst [[ord::get_db_block] findInst [pad_instance $name]]
  return [expr {[[$inst getMaster] getType] eq "PAD_POWER" ? "supply" : "signal"}]
}

set pad_depth [expr {$bondpad_size + $sealring_offset + $pad_height}]
set longest_side 0.0
foreach side {west north south east} {
  set length 0.0
  set previous ""
  foreach name $pad_order($side) {
    set kind [pad_kind $name]
    set length [expr {$length + $pad_width + ($kind eq "supply" && $previous eq "supply" ? $supply_gap : 0)}]
    set previous $kind
  }
  set longest_side [expr {max($longest_side, $length)}]
}
set die_side [expr {max(ceil(2 * $pad_depth + $longest_side), ceil(max($core_width, $core_height) + 2 * ($pad_depth + $ring_space)))}]
set die_side [expr {2 * ceil($die_side / 2)}]
set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "floorplan: die %.2f um, core %.2f x %.2f um, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $die_side $core_width $core_height $cell_area $macro_area \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# routing tracks
# the kit cells' pins lie on 0.48 um columns and 0.42 um rows, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies
# pads are joined to the supply nets before abutment, which would otherwise name the ring nets itself.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$bondpad_size + $sealring_offset}]

# each side is spread evenly over its row, keeping a filler between abutting supply pads.
set row_start $pad_depth
set row_length [expr {$die_side - 2 * $pad_depth}]
foreach {side row} {west IO_WEST north IO_NORTH south IO_SOUTH east IO_EAST} {
  set gaps {}
  set used 0.0
  set previous ""
  foreach name $pad_order($side) {
    set kind [pad_kind $name]
    set gap [expr {$kind eq "supply" && $previous eq "supply" ? $supply_gap : 0.0}]
    lappend gaps $gap
    set used [expr {$used + $pad_width + $gap}]
    set previous $kind
  }
  set spare [expr {($row_length - $used) / ([llength $pad_order($side)] + 1)}]
  set position [expr {$row_start + $spare}]
  foreach name $pad_order($side) gap $gaps {
    set position [expr {$position + $gap}]
    place_pad -row $row -location [expr {round($position)}] [pad_instance $name]
    set position [expr {$position + $pad_width + $spare}]
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows

# signal ports are pinned on Metal5 of their bond pad, since signals stay at or below Metal5. Supply ports
# keep their TopMetal2 pins.
set metal5 [[$db getTech] findLayer Metal5]
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ne "SIGNAL"} continue
  foreach pin [$port getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}

# macros
# FLOORPLAN selects the arrangement of the SRAMs. In both, pins are on the bottom edge of an unrotated
# SRAM, so an SRAM is mirrored (MX) where its pins must face north.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "rows"}]
if {$floorplan ni {rows channels}} {
  error "FLOORPLAN is '$floorplan', not rows or channels"
}
set core_left $core_x
set core_right [expr {$core_x + $core_width}]
set core_bottom $core_y
set core_top [expr {$core_y + $core_height}]

# the instances of a macro, ordered by the axis index in their names
proc macros_by_axis {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {(\d+)} [$inst getName] -> axis]} {
        error "no axis index in [$inst getName]"
      }
      lappend found [list $axis [$inst getName]]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[lmap item $found {lindex $item 0}] ne {0 1 2 3}} {
    error "expected axes 0 to 3 of $master, found $found"
  }
  return [lmap item $found {lindex $item 1}]
}

set coef [macros_by_axis RM_IHPSG13_1P_256x64_c2_bm_bist]
set capture [macros_by_axis RM_IHPSG13_1P_1024x32_c2_bm_bist]
set channels {}

if {$floorplan eq "rows"} {
  # coefficient rows
  # every coefficient SRAM turns its pin edge to the logic between the rows: axes 0 and 1 along the north
  # edge, axes 2 and 3 along the south. Nothing crosses a row, since the SRAMs block Metal1 to Metal4 and
  # Metal5 carries the grid's straps over them, so the pads behind a row reach the logic through a gap
  # of about 60 um between its two SRAMs or past its east end.
  set row_gap 60.0
  set second_x [expr {$core_left + ceil(($coef_width + $row_gap) / $site_width) * $site_width}]
  place_macro -macro_name [lindex $coef 0] -location [list $core_left [expr {$core_top - $coef_height}]] -orientation R0 -exact
  place_macro -macro_name [lindex $coef 1] -location [list $second_x [expr {$core_top - $coef_height}]] -orientation R0 -exact
  place_macro -macro_name [lindex $coef 2] -location [list $core_left $core_bottom] -orientation MX -exact
  place_macro -macro_name [lindex $coef 3] -location [list $second_x $core_bottom] -orientation MX -exact

  # capture column
  # the two capture pairs stand back to back in one column on the east edge, centred between the rows.
  # That leaves about 59 um above and below the column, under the rows' east ends, for the two halos
  # and a band of about 19 um of pin registers.
  set column [expr {4 * $capture_height + 2 * $capture_channel + $coef_pair_gap}]
  set between [expr {$core_height - 2 * $coef_height}]
  set x [expr {$core_right - $capture_width}]
  set y [expr {$core_bottom + $coef_height + round(($between - $column) / 2 / $row_height) * $row_height}]
  place_macro -macro_name [lindex $capture 3] -location [list $x $y] -orientation MX -exact
  set y [expr {$y + $capture_height + $capture_channel}]
  place_macro -macro_name [lindex $capture 2] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $capture_height + $coef_pair_gap}]
  place_macro -macro_name [lindex $capture 1] -location [list $x $y] -orientation MX -exact
  set y [expr {$y + $capture_height + $capture_channel}]
  place_macro -macro_name [lindex $capture 0] -location [list $x $y] -orientation R0 -exact
  lappend channels [lindex $capture 0] [lindex $capture 1] [lindex $capture 2] [lindex $capture 3]
} else {
  # coefficient SRAMs form two facing pairs in the northwest corner and capture SRAMs a pair each in the
  # northeast and southeast corners.
  set y [expr {$core_top - $coef_height}]
  place_macro -macro_name [lindex $coef 0] -location [list $core_left $y] -orientation R0 -exact
  set y [expr {$y - $coef_channel - $coef_height}]
  place_macro -macro_name [lindex $coef 1] -location [list $core_left $y] -orientation MX -exact
  set y [expr {$y - $coef_pair_gap - $coef_height}]
  place_macro -macro_name [lindex $coef 2] -location [list $core_left $y] -orientation R0 -exact
  set y [expr {$y - $coef_channel - $coef_height}]
  place_macro -macro_name [lindex $coef 3] -location [list $core_left $y] -orientation MX -exact

  set x [expr {$core_right - $capture_width}]
  set y [expr {$core_top - $capture_height}]
  place_macro -macro_name [lindex $capture 0] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y - $capture_channel - $capture_height}]
  place_macro -macro_name [lindex $capture 1] -location [list $x $y] -orientation MX -exact
  set y [expr {$core_bottom + $capture_height + $capture_channel}]
  place_macro -macro_name [lindex $capture 2] -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name [lindex $capture 3] -location [list $x $core_bottom] -orientation MX -exact
  set channels [concat $coef $capture]
}

foreach name [concat $coef $capture] {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and keep-outs
# rows are cut under each macro and its halo. Each channel between a facing pair keeps its own pin
# registers, and a soft blockage keeps other logic out of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach {upper lower} $channels {
  set top [[$block findInst $upper] getBBox]
  set bottom [[$block findInst $lower] getBBox]
  set channel [odb::dbBlockage_create $block [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
  $channel setSoft
}
# corner pockets
# in the rows arrangement, the core's northeast and southeast corners past the coefficient rows' east
# halos are closed on three sides by a coefficient SRAM, the capture column and the core edge, and open
# to the logic only through the 20 um band between the halos under the capture column (design review
# F3). The wire-length-driven placer sees no such wall: on release 1.2's first trial it put 85 argmin
# and 60 lane registers there, and the global route took their wires round through the band, where a
# sg13g2_nor2_1 took 4.5 ns (setup -7.41 ns at global route against -0.43 ns after the clock tree). The
# rows beside the two SRAMs, east of their halos, are removed, so that no cell stands where its wires
# cannot leave. The band itself keeps its rows to the core edge: cut at the halo's x as well, it left the
# pin registers at the rows' east ends too little room, and the clock tree's legalization failed on three
# of them.
proc cut_pocket {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {[$box xMax] > $x1} {
      error "floorplan: row [$row getName] reaches past the pocket's east edge"
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set keep [expr {($x0 - [$box xMin]) / $spacing}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$keep > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $keep $spacing
    }
    incr cut
  }
  return $cut
}
if {$floorplan eq "rows"} {
  set south_east [[$block findInst [lindex $coef 3]] getBBox]
  set north_east [[$block findInst [lindex $coef 1]] getBBox]
  set pocket_x [expr {[$south_east xMax] / $dbu + $macro_halo}]
  set rows_cut [cut_pocket $pocket_x $core_bottom $core_right [expr {[$south_east yMax] / $dbu + $macro_halo}]]
  set pocket_x [expr {[$north_east xMax] / $dbu + $macro_halo}]
  incr rows_cut [cut_pocket $pocket_x [expr {[$north_east yMin] / $dbu - $macro_halo}] $core_right $core_top]
  puts "floorplan: $rows_cut rows cut short at the northeast and southeast pockets"
}
puts "floorplan: $floorplan arrangement of the SRAMs"

report_design_area
write_db $build/2_floorplan.odb
