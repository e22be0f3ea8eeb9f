source flow/kit.tcl
set source_odb $::env(GDS_ODB)
set def_file $::env(GDS_DEF)

read_db $source_odb
write_def $def_file

# views for the stream
# each cell is replaced by its layout from the kit, the SRAMs' from the kit's own folder and the bond
# pad's from the platform.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [open [file rootname $def_file].views w]
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
  puts $views "lef [file normalize $lef]"
}
puts $views "cells $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
puts $views "pads $kit_ref/sg13g2_io/gds/sg13g2_io.gds"
puts $views "pads $kit_platform/gds/bondpad_70x70.gds"
foreach name $kit_macros {
  puts $views "macros $kit_sram/gds/$name.gds"
}
close $views
