source flow/kit.tcl
set_thread_count 8
set build $::env(BUILD)

# the ECO round's database, unless another stage's is named
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_3_eco"}]
read_db $build/$source.odb
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef
