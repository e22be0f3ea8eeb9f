source flow/kit.tcl
set_thread_count 8
set build $::env(BUILD)

# the ECO round's database, unless another stage's is named
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_3_eco"}]
read_db $build/$source.odb

# a Verilog netlist can't hold a net and a cell of one name, as the clock-tree stage once made for its
# trunk and tap nets. Any such net takes a _net suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from cells"
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef
