source flow/kit.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/2_floorplan.odb

# core grid
# A first sizing, for 75 mW: 1.25 times the top of the 40 to 60 mW estimate of the core power.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -spacing 24.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -spacing 24.0 -offset 20.0 -extend_to_core_ring
# the stacks from the follow-pin rails up to TopMetal1 are two cuts wide. As wide as the 6 um straps,
# they took twelve Metal2 and Metal4 tracks under every strap at every row, and the first global routes
# overflowed on the vertical layers in exactly those columns.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memory grid
# the SRAMs take Metal1 to Metal4, so Metal5 straps cross their upright Metal4 supply pins and rise to
# topMetal1. A 20 um pitch puts straps of both nets over the periphery (VDD!) and the array (VDDARRAY!).
define_pdn_grid -name memory -macro -cells $kit_macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
source flow/pad_straps.tcl

# supply check
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
