set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# technology and cells
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lefs [list $kit_platform/lef/sg13g2_stdcell.lef $kit_platform/lef/sg13g2_io.lef $kit_platform/lef/bondpad_70x70.lef]

# memories
# the kit's own views are read. The platform holds no 1024x32 macro, and its copy of the 256x64 Liberty
# gives the output pins' max_capacitance in farads (6.4e-14) where the file's unit is the picofarad.
set kit_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

proc kit_macro_view {name kind {corner ""}} {
  set file [expr {$kind eq "lef" ? "$name.lef" : "${name}_$corner.lib"}]
  foreach folder [list $::kit_sram $::kit_platform] {
    if {[file exists $folder/$kind/$file]} {
      return $folder/$kind/$file
    }
  }
  error "no $kind view of $name for '$corner'"
}

set kit_macro_lefs {}
foreach name $kit_macros {
  lappend kit_macro_lefs [kit_macro_view $name lef]
}

# liberty by corner
# cells are the platform's views and pads the kit's, as in sign-off. The macros' fast corner is
# characterised at -55 C, the cells' at -40 C.
set kit_io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set kit_libs(slow) [list $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_io/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set kit_libs(typ) [list $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_io/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set kit_libs(fast) [list $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_io/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach name $kit_macros {
  lappend kit_libs(slow) [kit_macro_view $name lib slow_1p08V_125C]
  lappend kit_libs(typ) [kit_macro_view $name lib typ_1p20V_25C]
  lappend kit_libs(fast) [kit_macro_view $name lib fast_1p32V_m55C]
}

# cells kept out of synthesis and repair
# pads would otherwise serve as buffers, and the clock gate comes only from the clock_gate wrapper.
set kit_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}
