# A constraint that matches nothing only warns in OpenSTA, so every warning while reading stops the flow.
proc read_constraints {mode} {
  tee -quiet -variable log [list read_sdc constraints/$mode.sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    error "constraints/$mode.sdc:\n[join $warnings \n]"
  }
}

# the flow's repairs see the test pins free, although each mode holds them by case analysis. Held
# constant, the scan enable and test mode nets would be left unbuffered across the whole core, and the
# scan paths would get no hold repair.
proc free_test_pins {} {
  set pins [get_ports {test_mode scan_en}]
  unset_case_analysis $pins
  set_input_delay -clock clk 0.0 $pins
}

# every input, output, register and endpoint is timed. Clock outputs and paths that only a set_max_delay
# bounds count as timed, as in sign-off.
proc check_constrained {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set loose {}
  foreach {kind flags} {
    input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} register_clock {0 0 0 1 0 0 0}
    endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated_clock {0 0 0 0 0 0 1}
  } {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        if {$name in $sources} continue
        if {$kind in {input_delay endpoint output_delay}} {
          set side [expr {$kind eq "input_delay" ? "-from" : "-to"}]
          set objects [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
          set timed 0
          foreach end [find_timing_paths $side $objects -path_delay max] {
            if {abs([$end slack]) < 1e30} {
              set timed 1
            }
          }
          if {$timed} continue
        }
        lappend loose "$kind $name"
      }
    }
  }
  if {[llength $loose]} {
    error "unconstrained:\n[join [lrange $loose 0 49] \n]"
  }
}
