source flow/kit.tcl
set_thread_count 8
set build $::env(BUILD)

read_db $build/6_3_eco.odb
source $kit_platform/setRC.tcl
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef
