source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 2

set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $::env(REPORT_SPEF)
set board_list $::env(REPORT_BOARD_PINS)
set output $::env(REPORT_OUT)
set commit [expr {[info exists ::env(REPORT_COMMIT)] ? $::env(REPORT_COMMIT) : "unknown"}]

proc fail {reason} {
  puts "TIMING-REPORT FAIL: $::mode $::corner: $reason"
  exit 1
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" ? "none" : [get_name $clock]}
}

proc pin_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

foreach file [list $database $spef $board_list] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
if {![info exists kit_libs($corner)]} {
  fail "no corner named '$corner'"
}
if {![file exists constraints/$mode.sdc]} {
  fail "no mode named '$mode'"
}

# design, constraints and parasitics
if {[catch {
  read_db $database
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_constraints $mode
  sta::set_recovery_removal_checks_enabled 1
  tee -quiet -variable spef_log [list read_spef $spef]
} message]} {
  fail "reading: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) .*$} $spef_log line]} {
  fail "read_spef: $line"
}

# the tables below print library units as ns and pF
if {abs([sta::unit_scale time] - 1e-9) > 1e-12 || abs([sta::unit_scale capacitance] - 1e-12) > 1e-15} {
  fail "units are [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not ns and pF"
}

# drivers without parasitics
# sign-off extracts no net between a port and its pad cell, so only ports and the output pads' pad
# pins may be left bare.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr bare
  if {[llength [get_ports -quiet $name]]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "pad"
      && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  fail "driver without parasitics inside the core: $name"
}

# board pins
# the output pads drive the board's 10 pF, beyond the limits in the pad Liberty, and sign-off leaves
# their pad pins out of the electrical checks. The patterns come from signoff/foggia.toml.
set board_pins {}
set stream [open $board_list]
set patterns [lsearch -all -inline -not [split [string trim [read $stream]] \n] ""]
close $stream
if {![llength $patterns]} {
  fail "$board_list names no board pin"
}
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "board pin pattern $pattern matches no pin"
  }
  foreach pin $pins {
    dict set board_pins [pin_name $pin] 1
  }
}

# the facts of the worst path end, taken at once, since the next search frees the path ends
proc worst {ends} {
  set best ""
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    return {}
  }
  dict create slack [$best slack] role [$best check_role] endpoint [pin_name [$best pin]] \
    startpoint [pin_name [get_property $best startpoint]] \
    start_clock [clock_name [get_property $best startpoint_clock]] \
    end_clock [clock_name [get_property $best endpoint_clock]] \
    arrival [$best data_arrival_time] required [$best data_required_time] \
    at_port [[[$best path] start_path] arrival] source_latency [$best source_clk_latency] \
    output_delay [expr {[$best is_output_delay] ? [$best margin] : ""}]
}

# recovery and removal checks reached through a set_max_delay fall in the path delay group, so every
# path end is sorted by its own check
proc family {role} {
  foreach name {recovery removal hold} {
    if {[string match *$name* $role]} {
      return $name
    }
  }
  return setup
}

# each search frees the path ends of the one before, so they are read at once
proc note_worst {ends} {
  foreach end $ends {
    set name [family [$end check_role]]
    if {![dict exists $::worst_of $name] || [$end slack] < [lindex [dict get $::worst_of $name] 0]} {
      dict set ::worst_of $name [list [$end slack] [pin_name [$end pin]]]
    }
  }
}

set report [open $output.new w]
set figures {}

puts $report "Timing of foggia in mode $mode at the $corner corner"
puts $report ""
puts $report "database     $database"
puts $report "parasitics   $spef ($bare drivers at ports and pad pins without parasitics)"
puts $report "libraries    [join [lmap lib $kit_libs($corner) {file tail $lib}] {, }]"
puts $report "constraints  constraints/$mode.sdc, clocks propagated"
puts $report "script       scripts/timing_reports.tcl, commit $commit"

# checks by family
# the worst of each family is the worst of each path group, and of every end of the path delay group,
# whose checks are mixed. An endpoint counts once, at its worst slack.
set worst_of {}
set failing_of {}

foreach delay {max min} {
  note_worst [find_timing_paths -path_delay $delay -group_path_count 1]
  if {"path delay" in [sta::path_group_names]} {
    note_worst [find_timing_paths -path_group [list "path delay"] -path_delay $delay \
      -group_path_count $sta::group_path_count_max -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count $sta::group_path_count_max \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    if {[$end slack] >= 0} continue
    set key [list [family [$end check_role]] [pin_name [$end pin]]]
    if {![dict exists $failing_of $key] || [$end slack] < [dict get $failing_of $key]} {
      dict set failing_of $key [$end slack]
    }
  }
}

puts $report "\nChecks by family (slack in ns)\n"
puts $report [format "%-9s %10s %10s %9s  %s" check worst_ns tns_ns failing "worst endpoint"]
foreach name {setup hold recovery removal} {
  set tns 0.0
  set failing 0
  dict for {key slack} $failing_of {
    if {[lindex $key 0] eq $name} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {[dict exists $worst_of $name]} {
    lassign [dict get $worst_of $name] slack endpoint
    puts $report [format "%-9s %10s %10s %9d  %s" $name [ns $slack] [ns $tns] $failing $endpoint]
    lappend figures ${name}_slack_ns [ns $slack]
  } else {
    puts $report [format "%-9s %10s %10s %9d  %s" $name none [ns $tns] $failing "no $name check"]
    lappend figures ${name}_slack_ns none
  }
  lappend figures ${name}_tns_ns [ns $tns] ${name}_failing_endpoints $failing
}

# clock groups
set groups [lsearch -all -inline -not [sta::path_group_names] unconstrained]
puts $report "\nWorst path of each clock group (slack in ns)\n"
puts $report [format "%-14s %-5s %-18s %10s  %s" group delay check slack "startpoint -> endpoint"]
foreach group $groups {
  foreach delay {max min} {
    set end [worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]]
    if {![dict size $end]} {
      puts $report [format "%-14s %-5s %-18s %10s" $group $delay none -]
      continue
    }
    puts $report [format "%-14s %-5s %-18s %10s  %s -> %s" $group $delay [dict get $end role] \
      [ns [dict get $end slack]] [dict get $end startpoint] [dict get $end endpoint]]
  }
}

# launching and capturing clocks
puts $report "\nWorst slack from each launching to each capturing clock (ns)\n"
puts $report [format "%-9s %-9s %10s %-18s %10s %s" from to max check min check]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach from $clocks {
  foreach to $clocks {
    set cells {}
    foreach delay {max min} {
      set end [worst [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1]]
      lappend cells {*}[expr {[dict size $end] ? [list [ns [dict get $end slack]] [dict get $end role]] : {- -}}]
    }
    if {$cells ne {- - - -}} {
      puts $report [format "%-9s %-9s %10s %-18s %10s %s" $from $to {*}$cells]
    }
  }
}

# ports against their budgets
# io_delay is the input or output delay from the constraints. An input path starts at the pad at the
# clock edge plus the input delay, and an output must arrive by the required time that the output
# delay leaves. The hold margin of an output delay comes back negated.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
puts $report "\nPort paths against their budgets (ns)\n"
puts $report [format "%-12s %-3s %-5s %-9s %-14s %9s %9s %9s %9s  %s" port dir delay clock check io_delay \
  arrival required slack "far end"]
set port_worst {max "" min ""}
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set timed 0
  foreach delay {max min} {
    if {$direction eq "in"} {
      set end [worst [find_timing_paths -from $port -path_delay $delay -group_path_count 1]]
    } else {
      set end [worst [find_timing_paths -to $port -path_delay $delay -group_path_count 1]]
    }
    if {![dict size $end] || abs([dict get $end slack]) >= $sta::float_inf} continue
    set timed 1
    if {$direction eq "in"} {
      set clock [dict get $end start_clock]
      set io_delay [ns [expr {[dict get $end at_port] - [dict get $end source_latency]}]]
      set far [dict get $end endpoint]
    } else {
      set clock [dict get $end end_clock]
      set io_delay -
      if {[dict get $end output_delay] ne ""} {
        set io_delay [ns [expr {($delay eq "max" ? 1 : -1) * [dict get $end output_delay]}]]
      }
      set far [dict get $end startpoint]
    }
    set slack [dict get $end slack]
    puts $report [format "%-12s %-3s %-5s %-9s %-14s %9s %9s %9s %9s  %s" $name $direction $delay $clock \
      [dict get $end role] $io_delay [ns [dict get $end arrival]] [ns [dict get $end required]] [ns $slack] $far]
    set previous [dict get $port_worst $delay]
    if {$previous eq "" || $slack < $previous} {
      dict set port_worst $delay $slack
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts $report "untimed in this mode: [join $untimed {, }]"
}
puts $report "clock ports, not listed: [join [lsort $sources] {, }]"
foreach {delay check} {max setup min hold} {
  set slack [dict get $port_worst $delay]
  if {$slack eq ""} {
    lappend figures port_${check}_slack_ns none
  } else {
    lappend figures port_${check}_slack_ns [ns $slack]
  }
}

# slew, capacitance and fanout
# the rows of report_check_types are read back, and a line that is not understood stops the report
proc limit_rows {check violators} {
  set options [list -$check -digits 4]
  if {$violators} {
    lappend options -violators
  } else {
    lappend options -max_count 200
  }
  tee -quiet -variable text [list report_check_types {*}$options]
  set rows {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^(max|min) (slew|capacitance|fanout)$} $line]
        || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    # OpenSTA leaves the slack of a fanout one over its limit blank, so it is taken from the other two
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    } elseif {$check eq "max_fanout" && [regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+\(VIOLATED\)$} $line -> pin limit value]
              && $value - $limit == 1} {
      lappend rows [list $pin $limit $value -1]
    } else {
      fail "unparsed line of report_check_types -$check: $line"
    }
  }
  return $rows
}

proc off_board {rows} {
  lmap row $rows {
    if {[dict exists $::board_pins [lindex $row 0]]} continue
    set row
  }
}

# antenna diodes load a net but do not count as fanout in sign-off, so a driver's fanout is
# counted again without them
proc without_diodes {rows} {
  set kept {}
  foreach row $rows {
    lassign $row pin limit value slack
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      fail "no net at fanout pin $pin"
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![string match *antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr loads
      }
    }
    lappend kept [list $pin $limit $loads [expr {$limit - $loads}]]
  }
  return $kept
}

proc over_limit {rows} {
  lmap row $rows {
    if {[lindex $row 3] >= 0} continue
    set row
  }
}

puts $report "\nSlew, capacitance and fanout limits (ns, pF, loads)\n"
puts $report "board pins left out: [dict size $board_pins] pins of [llength $patterns] patterns\n"
puts $report [format "%-16s %8s %10s %10s %10s  %s" check failing limit value slack "worst pin"]
set listings {}
foreach check {max_slew max_capacitance max_fanout} {
  set failing [off_board [limit_rows $check 1]]
  set ranked [off_board [limit_rows $check 0]]
  # OpenSTA's violators' list leaves out some pins that its ranked list gives a negative slack (two SRAM
  # data outputs on full_13), so those count as failing too
  set listed [lmap row $failing {lindex $row 0}]
  foreach row $ranked {
    if {[lindex $row 3] < 0 && [lindex $row 0] ni $listed} {
      lappend failing $row
      lappend listed [lindex $row 0]
    }
  }
  if {$check eq "max_fanout"} {
    set failing [over_limit [without_diodes $failing]]
    set ranked [lsort -integer -index 3 [without_diodes $ranked]]
  }
  if {![llength $ranked]} {
    fail "report_check_types -$check lists no pin outside the board pins"
  }
  lassign [lindex $ranked 0] pin limit value slack
  puts $report [format "%-16s %8d %10s %10s %10s  %s" $check [llength $failing] $limit $value $slack $pin]
  lappend figures ${check}_violations [llength $failing]
  lappend listings $check $failing
}
foreach {check failing} $listings {
  if {![llength $failing]} continue
  puts $report "\n$check, first [expr {min(20, [llength $failing])}] of [llength $failing] failing pins\n"
  puts $report [format "  %10s %10s %10s  %s" limit value slack pin]
  foreach row [lrange $failing 0 19] {
    lassign $row pin limit value slack
    puts $report [format "  %10s %10s %10s  %s" $limit $value $slack $pin]
  }
}

# full paths
foreach group $groups {
  foreach delay {max min} {
    if {![llength [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]]} continue
    tee -quiet -variable text [list report_checks -path_group [list $group] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    puts $report "\nWorst $delay path of group $group\n"
    puts $report [string trim $text \n]
  }
}

puts $report "\nfigures"
foreach {name value} $figures {
  puts $report "$name $value"
}
close $report
file rename -force $output.new $output
puts "timing report: $output"
