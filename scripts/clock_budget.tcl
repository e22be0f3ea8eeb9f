source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 2

# how the insertion of the latest clk register clock pin divides between the pad cell, the trunk, the
# tree's top levels (0 to 3), its lower levels and leaf buffers, the balancing delay cells, the clock
# gates and the tree below a gate, at one corner.
# A report, not a check: it stops with an error on anything it cannot read.
set database $::env(CLOCK_BUDGET_DB)
set corner $::env(CLOCK_BUDGET_CORNER)
set spef $::env(CLOCK_BUDGET_SPEF)
set top_levels 4

foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
read_db $database
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_constraints func
set_propagated_clock [all_clocks]
read_spef $spef
if {abs([sta::unit_scale time] - 1e-9) > 1e-12} {
  error "time unit is [sta::unit_scale time] s, not 1 ns"
}

# the latest rising clk arrival at a register or SRAM clock pin, as scripts/clock_tree.tcl finds it
proc late_rise {pin clock} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r \S+:(\S+) f } [string trim $line] -> name late] && $name eq $clock && $late ne "---"} {
      return $late
    }
  }
  return {}
}
set pad_pin u_pad_clk/pad
set origin [late_rise $pad_pin clk]
if {$origin eq ""} {
  error "no rising clk arrival at $pad_pin"
}
set latest {}
set maximum -1
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [late_rise $name clk]
  if {$late ne "" && $late > $maximum} {
    set maximum $late
    set latest $name
  }
}
if {$latest eq ""} {
  error "no register clock pin is reached by clk"
}

# the launch clock path of that pin, stage by stage. Each output line carries the wire before its cell.
tee -quiet -variable text [list report_checks -from $latest -path_delay max -format full_clock_expanded -digits 4]
set classes {pad trunk top lower delay gate branch}
set shares [dict create]
set counts [dict create]
foreach class $classes {
  dict set shares $class 0
  dict set counts $class 0
}
set gated 0
set stages {}
set started 0
set previous {}
set reached 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {!$started} {
    if {[string match "*clock clk (rise edge)" $line]} {
      set started 1
    }
    continue
  }
  if {[string match "*clock source latency" $line] || [string match "*clock network delay*" $line]} continue
  if {![regexp {^(-?[\d.]+)\s+(-?[\d.]+) (\^|v) (\S+)(?: \((\S+)\))?$} $line -> delay time edge pin cell]} {
    error "unparsed clock path line: $line"
  }
  if {$pin eq $latest} {
    # the last wire belongs to the net of the stage that drives it
    if {[llength $stages]} {
      set class [lindex $stages end 0]
      dict set shares $class [expr {[dict get $shares $class] + $delay}]
    }
    set reached $time
    break
  }
  if {$cell eq "in" || [string match sg13g2_IOPad* $cell]} {
    # the port itself comes before the pad pin, the pad cell after it
    if {$cell ne "in"} {
      dict incr counts pad
      dict set shares pad [expr {[dict get $shares pad] + $time - $previous}]
      lappend stages [list pad [expr {$time - $previous}] $time $pin $cell]
    }
    set previous $time
    continue
  }
  set instance [file dirname $pin]
  if {[string match clk_trunk_* $instance]} {
    set class trunk
  } elseif {[string match *lgcp* $cell]} {
    set class gate
    set gated 1
  } elseif {[string match *dlygate* $cell] || [string match clk_delay_* $instance] || [string match eco_skew_* $instance]} {
    set class delay
  } elseif {$gated} {
    # the tree below a clock gate's copy
    set class branch
  } elseif {[regexp {^clkbuf_(\d+)_} $instance -> level] && $level < $top_levels} {
    set class top
  } else {
    set class lower
  }
  dict incr counts $class
  dict set shares $class [expr {[dict get $shares $class] + $delay}]
  lappend stages [list $class $delay $time $pin $cell]
  set previous $time
}
if {!$reached} {
  error "the clock path of $latest was not read"
}

set insertion [expr {$maximum - $origin}]
puts "corner $corner, $database, parasitics by read_spef $spef"
puts [format "latest clk sink %s, insertion %.3f ns from %s" $latest $insertion $pad_pin]
puts "stages of its clock path (each with the wire before it; the last wire goes with the last stage), arrival from the clock edge at the port"
foreach stage $stages {
  lassign $stage class delay time pin cell
  puts [format "  %-6s %7.3f %7.3f  %s (%s)" $class $delay $time $pin $cell]
}
puts [format "%-12s %3s %8s" part stages ns]
set sum 0
foreach {class label} {pad "pad cell" trunk trunk top "top levels" lower "lower levels" delay "delay cells" gate "clock gates" branch "gate branch"} {
  puts [format "%-12s %3d %8.3f" $label [dict get $counts $class] [dict get $shares $class]]
  set sum [expr {$sum + [dict get $shares $class]}]
}
puts [format "%-12s %3s %8.3f" total "" $sum]
if {abs($sum - $insertion) > 0.001} {
  error [format "the parts add up to %.3f ns, the insertion is %.3f ns" $sum $insertion]
}
puts "CLOCK-BUDGET $corner"
