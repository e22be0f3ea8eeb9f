# A constraint that matches nothing only warns in OpenSTA, so every warning while reading stops the flow.
proc read_constraints {mode} {
  tee -quiet -variable log [list read_sdc constraints/$mode.sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    error "constraints/$mode.sdc:\n[join $warnings \n]"
  }
  # once the tree is built, every clock that reaches registers through it is propagated, as in sign-off
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
}

# constraints/host_link.sdc disables the SCD checks of the chains' first registers on their cells. A repair
# that resizes such a register gives OpenSTA a new cell without them, and on full_15 the placement repair
# then chased a false 7.8 ns miss at pred_addr[1]. They are set again after every repair that can resize.
proc disable_scan_head_checks {} {
  foreach port {hrx_data[1] hrx_data[2] hrx_data[3]} {
    set heads [get_pins -quiet -filter "lib_pin_name == SCD" [get_fanout -from [get_ports $port] -endpoints_only -flat]]
    if {[llength $heads]} {
      set_disable_timing -from CLK -to SCD [get_cells -of_objects $heads]
    }
  }
}

# the flow's repairs see the test pins free, although each mode holds them by case analysis. Held
# constant, the scan enable and test mode nets would be left unbuffered across the whole core, and the
# scan paths would get no hold repair.
proc free_test_pins {} {
  set pins [get_ports {test_mode scan_en}]
  unset_case_analysis $pins

  # both pins are static in each mode, so no path from them is timed here. The scan enable pins are then
  # reached by no timed path in the flow; the shift mode times them at sign-off.
  set_false_path -from $pins
  set ::untimed_ports {test_mode scan_en}

  # the chain ends reach the host transmit pins only while test_mode is high, in the shift mode
  set_false_path -through [get_pins -quiet {gen_scan_out[*].u_select/A1}]
}

# with the slow and fast corners in one session, the forwarded htx_clk takes the slow corner's pad delay in
# the fast corner's hold check (4.5 ns for 1.5 ns), so the host transmit outputs show a hold miss that
# does not exist. Sign-off times each corner in a session of its own; the flow leaves those hold checks
# to it.
proc skip_forwarded_hold {} {
  set_false_path -hold -to [get_ports {htx_frame htx_data[*]}]
}

# a pin held by a tie cell is a constant, not an untimed endpoint
proc tied_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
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
        if {[info exists ::untimed_ports] && $name in $::untimed_ports} continue
        if {[info exists ::untimed_ports] && $kind eq "endpoint" && [string match */SCE $name]} continue
        if {$kind eq "endpoint" && [tied_pin $name]} continue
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
