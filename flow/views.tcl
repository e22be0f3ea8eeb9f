source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 4
set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff

read_db $build/6_final.odb
set ::clock_tree_built 1

# constraints of one mode
# each mode is written out after it is read, so that the file stands alone and carries the propagated clocks
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  foreach lib $kit_libs(slow) {
    read_liberty $lib
  }
  read_constraints $mode
  write_sdc -no_timestamp -digits 6 $handoff/foggia_$mode.sdc
  puts "views: foggia_$mode.sdc, [llength [all_clocks]] clocks"
  exit
}

# one corner per session, since a session with several corners gives every view the slow corner's
# clock-to-output.
set corner $::env(CORNER)
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_constraints func
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics
# the extraction takes each cut's resistance from the technology, not from the rules file, so the cut
# layers are first set to sign-off's values. The rules file holds a single model, and every corner gets
# the same extraction.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $handoff/foggia_$corner.spef

# the extraction is nominal, and sign-off scales its capacitance by 1.12 at the slow corner and by 0.88
# at the fast one through the SPEF's capacitance unit, so the hand-off does the same.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
exec sed -i "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $handoff/foggia_$corner.spef
if {[exec grep -m1 {^\*C_UNIT} $handoff/foggia_$corner.spef] ne "*C_UNIT $scale PF"} {
  error "foggia_$corner.spef: capacitance unit not set to $scale PF"
}

# timing model
# the model is taken from the written SPEF, as its users will time it
read_spef $handoff/foggia_$corner.spef
report_parasitic_annotation
write_timing_model -library_name foggia_$corner -cell_name foggia $handoff/foggia_$corner.lib

# the forwarded clocks (htx_clk, mod_clk0, mod_clk1) are generated clocks on output ports, and the
# writer relates some of their arcs to the port itself, at times with INF tables. Readers drop such a
# group as a timing group from an output port, so it is taken out here, and no INF may be left.
set file [open $handoff/foggia_$corner.lib]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped {}
set pin {}
set direction {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set direction {}
  } elseif {[regexp {^\s*direction : (\w+);} $line -> value]} {
    set direction $value
  } elseif {$direction eq "output" && [regexp {^\s*timing\(\) \{} $line]} {
    # the group ends where its braces balance
    set group [list $line]
    set depth 1
    while {$depth > 0 && [incr index] < [llength $lines]} {
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    if {$depth != 0} {
      error "foggia_$corner.lib: timing group of $pin does not end"
    }
    if {[regexp {related_pin : "([^"]+)";} [join $group \n] -> related] && $related eq $pin} {
      lappend dropped $pin
      continue
    }
    lappend kept {*}$group
    continue
  }
  lappend kept $line
}
set file [open $handoff/foggia_$corner.lib w]
puts -nonewline $file [join $kept \n]
close $file
if {[regexp -nocase {values\([^)]*\mINF\M} [join $kept \n]]} {
  error "foggia_$corner.lib: a table holds INF after the self-related groups were taken out"
}
puts "views: [llength $dropped] self-related timing groups taken out of foggia_$corner.lib ([lsort -unique $dropped])"
puts "views: foggia_$corner.spef, foggia_$corner.lib"
