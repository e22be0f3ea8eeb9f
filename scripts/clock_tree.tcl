source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 2

set database [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "build/foggia/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "slow"}]
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set max_insertion 3.5
set max_skew 0.6
set tree_clocks {clk hclk}

proc fail {reason} {
  puts "CLOCK-TREE FAIL: $::corner: $reason"
  exit 1
}

# design, corner and parasitics
if {![info exists kit_libs($corner)]} {
  fail "no corner named '$corner'"
}
if {![file exists $database]} {
  fail "$database does not exist"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "$spef does not exist"
}
if {[catch {
  read_db $database
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_constraints func
  source $kit_platform/setRC.tcl
  source flow/layers.tcl
} message]} {
  fail "reading: $message"
}

# a database that holds routing guides is estimated from them, else from placement
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {$spef ne ""} {
  set parasitics "read_spef $spef"
} elseif {$guided} {
  set parasitics "estimate_parasitics -global_routing"
} else {
  set parasitics "estimate_parasitics -placement"
}

# the estimate leaves ideal clock nets without wires, so clocks are propagated first
set_propagated_clock [all_clocks]
if {[catch {{*}$parasitics} message]} {
  fail "$parasitics: $message"
}

# clock nets without parasitics
# nets between the ports and the pad cells lie outside the tree, and the estimate gives them none.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || ![string match */* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "unparsed annotation report line: $line"
  }
  if {[get_property $pin lib_pin_name] ne "pad" && [llength [get_property $pin clocks]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock drivers without parasitics, first [lindex $bare 0]"
}

# report_arrival prints in the library's time unit, read here as nanoseconds
if {abs([sta::unit_scale time] - 1e-9) > 1e-12} {
  fail "time unit is [sta::unit_scale time] s, not 1 ns"
}

# arrivals of rising clock edges, early and late, by clock
proc rising_arrivals {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  set arrivals {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
      fail "unparsed arrival at $pin: $line"
    }
    if {$edge eq "^" && $late ne "---"} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "unparsed arrival at $pin: $line"
      }
      dict set arrivals $clock [list $early $late]
    }
  }
  return $arrivals
}

# the pad cell's pin on each clock port, where insertion starts. The bond pad on the same net has a pin
# named pad too, and no timing.
foreach name $tree_clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fail "no clock $name in the func constraints"
  }
  set pads {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
        lappend pads "[[$pin getInst] getName]/pad"
      }
    }
  }
  if {[llength $pads] != 1} {
    fail "clock $name has [llength $pads] pad pins"
  }
  set pad($name) [lindex $pads 0]
  set arrivals [rising_arrivals $pad($name)]
  if {![dict exists $arrivals $name]} {
    fail "no rising $name arrival at $pad($name)"
  }
  set origin($name) [lindex [dict get $arrivals $name] 1]
  set sinks($name) {}
}

# sinks
# flip-flop, latch and SRAM clock pins. The clock gates' CLK pins are not registers for the timer, so the
# gates stay tree nodes.
set registers [all_registers -clock_pins]
set stray {}
foreach pin $registers {
  set name [get_full_name $pin]
  set arrivals [rising_arrivals $name]
  set reached [dict keys $arrivals]
  if {[llength $reached] != 1 || [lindex $reached 0] ni $tree_clocks} {
    lappend stray "$name ([expr {[llength $reached] ? [join $reached {, }] : "no clock"}])"
    continue
  }
  set late [lindex [dict get $arrivals $reached] 1]
  lappend sinks($reached) [list $name [expr {$late - $origin($reached)}]]
}
if {[llength $stray]} {
  fail "[llength $stray] register clock pins reached by no tree clock or several, first [lindex $stray 0]"
}
set macro_pins [lmap pin $registers {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  get_full_name $pin
}]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macro_pins] != [llength $macros]} {
  fail "[llength $macro_pins] SRAM clock pins among the sinks, [llength $macros] SRAMs"
}
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]

# figures
puts "corner $corner, $database, parasitics by $parasitics"
if {$spef eq ""} {
  puts "estimate: wires are not extracted"
}
puts "late arrivals of the rising edge from the pad pin, in ns"
puts [format "%-6s %-14s %6s %8s %8s %8s  %s" clock "from" sinks min_ns max_ns skew_ns "earliest / latest sink"]
set problems {}
foreach name $tree_clocks {
  if {![llength $sinks($name)]} {
    lappend problems "$name reaches no register"
    continue
  }
  set ordered [lsort -real -index 1 $sinks($name)]
  lassign [lindex $ordered 0] earliest minimum
  lassign [lindex $ordered end] latest maximum
  set skew [expr {$maximum - $minimum}]
  puts [format "%-6s %-14s %6d %8.3f %8.3f %8.3f  %s / %s" $name $pad($name) [llength $ordered] $minimum $maximum $skew $earliest $latest]
  if {$maximum > $max_insertion} {
    lappend problems [format "%s insertion %.3f ns over %.1f" $name $maximum $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend problems [format "%s skew %.3f ns over %.1f" $name $skew $max_skew]
  }
}
puts "SRAM clock pins: [llength $macro_pins], clock gates: [llength $gates]"

if {[llength $problems]} {
  fail [join $problems ", "]
}
puts "CLOCK-TREE PASS: $corner"
