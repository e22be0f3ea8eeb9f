yosys -import

source flow/kit.tcl

set build $::env(BUILD)
set rtl $::env(RTL_FILES)

# libraries
foreach lib $kit_libs(slow) {
  read_liberty -lib $lib
}

# elaboration
read_slang --top foggia {*}$rtl
hierarchy -check -top foggia

# generic synthesis
synth -top foggia -flatten

# register names
# flops are named after their outputs, so that equivalence matches registers by name.
splitnets
yosys rename -wire t:*DFF*
opt_clean

# technology mapping
set cell_lib [lindex $kit_libs(slow) 0]
set dont_use {}
foreach pattern [concat $kit_dont_use sg13g2_dlygate4sd*] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -liberty $cell_lib {*}$dont_use -script flow/abc.script
opt_clean -purge

# constants and port buffers
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# cell report
# ABC's buffers are removed at the floorplan, so the count leaves them out, with ties, pads and macros.
tee -q -o $build/1_synth_stat.txt stat -liberty $cell_lib
tee -q -o $build/1_synth_logic.txt stat -liberty $cell_lib t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d
set file [open $build/1_synth_logic.txt]
set report [read $file]
close $file
regexp {(\d+) +[0-9.E+]+ +cells} $report -> cells
regexp {Chip area for [^:]*: ([0-9.]+)} $report -> area
set summary [open $build/1_synth_cells.txt w]
puts $summary [format "logic_cells %d\nlogic_area_um2 %.0f" $cells $area]
close $summary
log [format "logic cells %d, area %.0f um2 (no buffers, ties, pads or macros)" $cells $area]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
