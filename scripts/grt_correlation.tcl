source flow/kit.tcl
set_thread_count 4

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set stage [setting CORRELATION_STAGE ""]
set grt_db [setting CORRELATION_GRT_DB build/foggia/6_1_grt.odb]
set routed_db [setting CORRELATION_ROUTED_DB build/foggia_r2/6_final.odb]
set spef [setting CORRELATION_SPEF build/signoff/foggia/parasitics/slow_1p08V_125C.spef]
set base_layers [setting CORRELATION_LAYERS flow/layers.tcl]
set models [setting CORRELATION_MODELS ""]
set out [setting CORRELATION_OUT build/correlation]
set endpoint_count [setting CORRELATION_ENDPOINTS 100]
set extra_drivers [setting CORRELATION_DRIVERS fanout11552/X]
set limit_pin_count 50
set length_bins {0 20 50 100 200 500 1000}
set fit_length 300.0
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

if {$stage ni {routed grt table}} {
  error "CORRELATION_STAGE must be routed, grt or table"
}
foreach file [list $grt_db $routed_db $spef $base_layers {*}$models] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
file mkdir $out

# design and constraints
# both databases are timed with the slow libraries, sign-off's functional constraints and propagated
# clocks, so that the parasitics are the only difference between them. The flow's free_test_pins is left
# out, because sign-off holds the test pins by case analysis.
proc load_design {database} {
  read_db $database
  foreach lib $::kit_libs(slow) {
    read_liberty $lib
  }
}

proc constrain {} {
  foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
  }
  uplevel #0 {source constraints/func.sdc}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc read_signoff_spef {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# tables
proc write_table {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

proc read_table {file} {
  set channel [open $file]
  set header [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc format_number {value {digits 4}} {
  format %.${digits}f $value
}

proc ratio {value reference} {
  expr {$reference == 0 ? 0.0 : double($value) / $reference}
}

# names
# the database escapes brackets in net names, the SPEF also dots, and the timer shows neither. Nets are
# matched on the name without backslashes.
proc key {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name $pin]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [get_full_name $port]
  }
  return ""
}

proc net_of_driver {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  get_nets -of_objects $pin
}

proc pin_capacitance {net} {
  expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}
}

proc hpwl {net} {
  set box [[sta::sta_to_db_net $net] getTermBBox]
  expr {double([$box dx] + [$box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# limit violations
# {pin limit value slack} worst first, without the pins of a net with a top-level port, whose load is the
# board's set_load and no wire
proc limit_violations {kind} {
  tee -quiet -variable text [list report_check_types -$kind -violators -max_count 1000000 -no_line_splits -digits 4]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} continue
    if {[dict exists $found $pin]} continue
    set object [get_pins -quiet $pin]
    if {$object eq "" || [llength [get_ports -quiet -of_objects [get_nets -of_objects $object]]]} continue
    dict set found $pin [list $limit $value $slack]
  }
  return $found
}

# whole-design figures, and the limit violations kept for the routed stage
proc summary {file} {
  tee -quiet -variable worst {report_worst_slack -max -digits 4}
  tee -quiet -variable total {report_tns -digits 4}
  if {![regexp {worst slack max (\S+)} $worst -> wns] || ![regexp {tns max (\S+)} $total -> tns]} {
    error "no worst slack or tns in '$worst' '$total'"
  }
  set channel [open $file w]
  puts $channel "wns\t$wns"
  puts $channel "tns\t$tns"
  foreach kind {max_slew max_capacitance} {
    set ::violations($kind) [limit_violations $kind]
    puts $channel "$kind\t[dict size $::violations($kind)]"
  }
  close $channel
}

# spef totals
# net name -> {C in fF, sum of resistances in ohm}. The C_UNIT line is honoured, since sign-off scales the
# slow corner's capacitance through it.
proc read_spef_totals {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 4194304
  set names {}
  set totals {}
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set net ""
  set capacitance 0.0
  set resistance 0.0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [split $line]
      switch -- [lindex $words 0] {
        *C_UNIT {
          set c_scale [expr {[lindex $words 1] * [dict get {PF 1e3 FF 1.0} [lindex $words 2]]}]
        }
        *R_UNIT {
          set r_scale [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $words 2]]}]
        }
        *NAME_MAP {
          set section names
        }
        *D_NET {
          set net [lindex $words 1]
          set net [expr {[dict exists $names $net] ? [dict get $names $net] : [key $net]}]
          set capacitance [expr {[lindex $words 2] * $c_scale}]
          set resistance 0.0
          set section net
        }
        *RES {
          set section res
        }
        *END {
          dict set totals $net [list $capacitance [expr {$resistance * $r_scale}]]
          set section ""
        }
        default {
          if {$section eq "names"} {
            if {[regexp {^\*\d+$} [lindex $words 0]]} {
              dict set names [lindex $words 0] [key [lindex $words 1]]
            } else {
              set section ""
            }
          } elseif {$section eq "res"} {
            set section net
          }
        }
      }
    } elseif {$section eq "res" && [string trim $line] ne ""} {
      set resistance [expr {$resistance + [lindex [split [string trim $line]] end]}]
    }
  }
  close $channel
  if {![dict size $totals]} {
    error "$file holds no net"
  }
  return $totals
}

# wire lengths
# net name -> {total vias pins Metal1 .. Metal5} in um, from the guides (global) or the wires (detailed)
proc wire_lengths {nets kind} {
  set file $::out/wire_length_$kind.csv
  file delete $file
  tee -quiet -variable ignored [list report_wire_length -net $nets -${kind}_route -verbose -file $file]
  read_wire_lengths $file
}

proc read_wire_lengths {file} {
  set channel [open $file]
  set header [split [string trim [gets $channel]]]
  set found {}
  while {[gets $channel line] >= 0} {
    set values [split [string trim $line]]
    if {[llength $values] != [llength $header]} {
      error "$file: cannot read '$line'"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key $value
    }
    set entry [list [dict get $row total_wl] [dict get $row #vias] [dict get $row #pins]]
    foreach layer $::layers {
      lappend entry [dict get $row ${layer}_wl]
    }
    dict set found [key [dict get $row net]] $entry
  }
  close $channel
  return $found
}

proc net_row {net lengths totals} {
  set name [key [get_full_name $net]]
  if {![dict exists $lengths $name] || ![dict exists $totals $name]} {
    error "$name has no wire length or no parasitics"
  }
  set entry [dict get $lengths $name]
  lassign $entry total vias pins
  lassign [dict get $totals $name] capacitance resistance
  list $name [format_number [hpwl $net] 1] [format_number $total 1] $vias $pins \
    {*}[lmap value [lrange $entry 3 end] { format_number $value 1 }] \
    [format_number $resistance 1] [format_number $capacitance 2] [format_number [pin_capacitance $net] 2]
}

# path reports
# report_checks -format json holds one key a line, so it is read line by line. Times become ns and
# capacitances fF.
proc read_path_report {file} {
  set channel [open $file]
  set paths {}
  set path {}
  set inside 0
  set point {}
  set section ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\{"checks": \[$} $line] || $line eq "No paths found."} {
      continue
    }
    if {[regexp {^"(\w+)": \[$} $line -> key]} {
      set section $key
      dict set path $key {}
    } elseif {$line eq "\{"} {
      if {$section ne ""} {
        set point {}
      } else {
        set path {}
        set inside 1
      }
    } elseif {[regexp {^\},?$} $line]} {
      if {$section ne ""} {
        dict lappend path $section $point
      } elseif {$inside} {
        lappend paths $path
        set inside 0
      }
    } elseif {[regexp {^\],?$} $line]} {
      set section ""
    } elseif {$inside && [regexp {^"(\w+)": (.*)$} $line -> key value]} {
      set value [string trim [string trimright $value ,] \"]
      if {$value eq "\[\]"} {
        set value {}
      }
      if {$key in {arrival slew data_arrival_time required_time slack crpr margin}} {
        set value [expr {$value * 1e9}]
      } elseif {$key eq "capacitance"} {
        set value [expr {$value * 1e15}]
      }
      if {$section ne ""} {
        dict set point $key $value
      } else {
        dict set path $key $value
      }
    } else {
      error "$file: cannot read '$line'"
    }
  }
  close $channel
  return $paths
}

proc clock_path_end {path side} {
  if {[dict exists $path $side] && [llength [dict get $path $side]]} {
    return [lindex [dict get $path $side] end]
  }
  return ""
}

proc latency {path side} {
  set point [clock_path_end $path $side]
  expr {$point eq "" ? 0.0 : [dict get $point arrival]}
}

# driver pin -> {net cell load slew driver_delay wire_delay load_slew} for each stage of a data path
proc path_stages {path} {
  set points [dict get $path source_path]
  set previous [clock_path_end $path source_clock_path]
  set stages {}
  for {set at 0} {$at < [llength $points]} {incr at} {
    set point [lindex $points $at]
    if {[dict exists $point capacitance] && [dict exists $point net]} {
      set driver_delay [expr {$previous eq "" ? 0.0 : [dict get $point arrival] - [dict get $previous arrival]}]
      set next [lindex $points $at+1]
      set wire_delay 0.0
      set load_slew [dict get $point slew]
      if {$next ne ""} {
        set wire_delay [expr {[dict get $next arrival] - [dict get $point arrival]}]
        set load_slew [dict get $next slew]
      }
      dict set stages [dict get $point pin] [list [dict get $point net] [dict get $point cell] \
        [format_number [dict get $point capacitance] 2] [format_number [dict get $point slew]] \
        [format_number $driver_delay] [format_number $wire_delay] [format_number $load_slew]]
    }
    set previous $point
  }
  return $stages
}

# least squares
# rows of {y x1 .. xn}. A column without data (Metal1 on long nets) gets 0, the others come from the
# normal equations.
proc least_squares {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  set used {}
  for {set i 1} {$i <= $size} {incr i} {
    if {[tcl::mathop::+ 0.0 {*}[lmap row $rows { expr {abs([lindex $row $i])} }]] > 0} {
      lappend used $i
    }
  }
  set count [llength $used]
  for {set i 0} {$i < $count} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $count} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    set x [lmap column $used { lindex $row $column }]
    for {set i 0} {$i < $count} {incr i} {
      set b($i) [expr {$b($i) + [lindex $x $i] * [lindex $row 0]}]
      for {set j 0} {$j < $count} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + [lindex $x $i] * [lindex $x $j]}]
      }
    }
  }

  # gaussian elimination
  for {set k 0} {$k < $count} {incr k} {
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $count} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
      set b($i) [expr {$b($i) - $factor * $b($k)}]
    }
  }
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set sum [expr {$sum - $a($i,$j) * $c($j)}]
    }
    set c($i) [expr {$sum / $a($i,$i)}]
  }
  set solution [lrepeat $size 0.0]
  for {set i 0} {$i < $count} {incr i} {
    lset solution [expr {[lindex $used $i] - 1}] $c($i)
  }
  return $solution
}

proc fit_error {rows solution} {
  set squares 0.0
  set total 0.0
  foreach row $rows {
    set model 0.0
    foreach x [lrange $row 1 end] c $solution {
      set model [expr {$model + $x * $c}]
    }
    set squares [expr {$squares + ($model - [lindex $row 0]) ** 2}]
    set total [expr {$total + [lindex $row 0] ** 2}]
  }
  expr {sqrt($squares / $total)}
}

# routed layout with sign-off parasitics
if {$stage eq "routed"} {
  load_design $routed_db
  read_signoff_spef $spef
  constrain
  # the parasitics are read again after the constraints, as sign-off does, since the timer keeps the
  # reduced model of every net that an SDC command timed before.
  read_signoff_spef $spef
  summary $out/routed_summary.tsv

  # worst endpoints
  set options [list -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
  report_checks {*}$options -format json > $out/routed_paths.json
  set edges {}
  foreach end [find_timing_paths {*}$options] {
    set name [get_full_name [$end pin]]
    if {![dict exists $edges $name]} {
      dict set edges $name [$end end_transition]
    }
  }
  set rows {}
  set stage_rows {}
  set drivers {}
  foreach path [read_path_report $out/routed_paths.json] {
    set endpoint [dict get $path endpoint]
    if {$endpoint in [lmap row $rows { lindex $row 3 }]} continue
    set rank [expr {[llength $rows] + 1}]
    set start [clock_path_end $path source_clock_path]
    set from [dict get [expr {$start eq "" ? [lindex [dict get $path source_path] 0] : $start}] pin]
    set through {}
    foreach point [lrange [dict get $path source_path] 1 end-1] {
      if {[dict exists $point capacitance]} {
        lappend through [dict get $point pin]
      }
    }
    lappend rows [list $rank [dict get $path path_group] $from $endpoint [dict get $edges $endpoint] $through \
      [format_number [dict get $path slack]] [format_number [dict get $path data_arrival_time]] \
      [format_number [dict get $path required_time]] [format_number [latency $path source_clock_path]] \
      [format_number [latency $path target_clock_path]]]
    dict for {driver stage} [path_stages $path] {
      lappend stage_rows [list $rank $driver {*}$stage]
      if {![dict exists $drivers $driver]} {
        dict set drivers $driver path
      }
    }
    if {$rank == $endpoint_count} break
  }
  write_table $out/routed_paths.tsv {rank group from to edge through slack arrival required launch capture} $rows
  write_table $out/routed_stages.tsv {rank driver net cell load slew driver_delay wire_delay load_slew} $stage_rows

  # worst slew and capacitance pins, as counted by summary
  set rows {}
  foreach kind {max_slew max_capacitance} {
    foreach {pin entry} [lrange $violations($kind) 0 [expr {2 * $limit_pin_count - 1}]] {
      set driver [driver_of [get_nets -of_objects [get_pins $pin]]]
      lappend rows [list $kind $pin $driver {*}$entry]
      if {![dict exists $drivers $driver]} {
        dict set drivers $driver $kind
      }
    }
  }
  write_table $out/routed_limits.tsv {kind pin driver limit value slack} $rows
  foreach driver $extra_drivers {
    if {![dict exists $drivers $driver]} {
      dict set drivers $driver named
    }
  }

  # nets of those paths and pins
  set all_nets {}
  foreach net [get_nets *] {
    if {![$net is_power] && ![$net is_ground]} {
      lappend all_nets $net
    }
  }
  set lengths [wire_lengths $all_nets detailed]
  set totals [read_spef_totals $spef]
  set rows {}
  dict for {driver source} $drivers {
    set row [net_row [net_of_driver $driver] $lengths $totals]
    lappend rows [linsert $row 1 $source]
    lset rows end 0 $driver
  }
  write_table $out/routed_nets.tsv [list driver source hpwl length vias pins {*}$layers resistance capacitance pin_cap] $rows

  # per-layer R and C of long nets
  # C = sum of c(layer) * length + c(pin) * pins, R = sum of r(layer) * length + r(via) * vias
  set c_rows {}
  set r_rows {}
  set fit_rows {}
  dict for {name entry} $lengths {
    if {[lindex $entry 0] < $fit_length || ![dict exists $totals $name]} continue
    lassign [dict get $totals $name] capacitance resistance
    set per_layer [lrange $entry 3 end]
    lappend c_rows [list $capacitance {*}$per_layer [lindex $entry 2]]
    lappend r_rows [list $resistance {*}$per_layer [lindex $entry 1]]
    lappend fit_rows [list $name {*}$entry $capacitance $resistance]
  }
  write_table $out/fit_nets.tsv [list net length vias pins {*}$layers capacitance resistance] $fit_rows
  set c_fit [least_squares $c_rows]
  set r_fit [least_squares $r_rows]
  set rows {}
  foreach layer $layers c [lrange $c_fit 0 end-1] r [lrange $r_fit 0 end-1] {
    lappend rows [list $layer [format %.5f $c] [format %.4f $r]]
  }
  lappend rows [list pin [format %.5f [lindex $c_fit end]] {}]
  lappend rows [list via {} [format %.4f [lindex $r_fit end]]]
  lappend rows [list rms_error [format %.4f [fit_error $c_rows $c_fit]] [format %.4f [fit_error $r_rows $r_fit]]]
  lappend rows [list nets [llength $c_rows] [llength $r_rows]]
  write_table $out/fit.tsv {term c_fF_per_um r_ohm_per_um} $rows
  puts "routed: [llength $all_nets] nets, [dict size $drivers] compared, [llength $c_rows] fitted"
}

# global route with the flow's parasitic estimate, then with each model file in turn
if {$stage eq "grt"} {
  load_design $grt_db
  constrain
  source $kit_platform/setRC.tcl
  source $base_layers

  set paths [read_table $out/routed_paths.tsv]
  set routed_lengths [read_wire_lengths $out/wire_length_detailed.csv]
  set signoff_totals [read_spef_totals $spef]
  set nets {}
  foreach row [read_table $out/routed_nets.tsv] {
    dict set nets [dict get $row driver] [net_of_driver [dict get $row driver]]
  }

  foreach model [concat flow $models] {
    set label [file rootname [file tail $model]]
    if {$model ne "flow"} {
      source $model
    }
    estimate_parasitics -global_routing -spef_file $out/grt_$label.spef
    # the first estimate reads the routes from the database's guides, and only then can they be reported
    if {![info exists lengths]} {
      set lengths [wire_lengths [dict values $nets] global]
    }
    summary $out/grt_${label}_summary.tsv
    set totals [read_spef_totals $out/grt_$label.spef]

    # every net, by routed length
    set sums {}
    dict for {name entry} $routed_lengths {
      if {![dict exists $totals $name] || ![dict exists $signoff_totals $name]} continue
      set bin [lindex $length_bins 0]
      foreach bound $length_bins {
        if {[lindex $entry 0] >= $bound} {
          set bin $bound
        }
      }
      set values [concat [dict get $signoff_totals $name] [dict get $totals $name]]
      if {![dict exists $sums $bin]} {
        dict set sums $bin {0 0.0 0.0 0.0 0.0}
      }
      dict set sums $bin [lmap sum [dict get $sums $bin] value [list 1 {*}$values] { expr {$sum + $value} }]
    }
    set rows {}
    foreach bin $length_bins {
      lassign [dict get $sums $bin] count signoff_c signoff_r grt_c grt_r
      lappend rows [list $bin $count [format_number [expr {$signoff_c / $count}] 2] [format_number [ratio $grt_c $signoff_c] 3] \
        [format_number [expr {$signoff_r / $count}] 1] [format_number [ratio $grt_r $signoff_r] 3]]
    }
    write_table $out/grt_${label}_lengths.tsv {from nets signoff_c c_ratio signoff_r r_ratio} $rows

    # the routed layout's worst paths, pin for pin
    set report $out/grt_${label}_paths.json
    file delete $report
    foreach row $paths {
      set through {}
      foreach pin [dict get $row through] {
        lappend through -through [get_pins $pin]
      }
      set from [get_pins -quiet [dict get $row from]]
      if {$from eq ""} {
        set from [get_ports [dict get $row from]]
      }
      set edge [dict get {^ -rise_to v -fall_to} [dict get $row edge]]
      report_checks -path_delay max -from $from {*}$through $edge [get_pins [dict get $row to]] -format json >> $report
    }
    set found {}
    foreach path [read_path_report $report] {
      dict set found [dict get $path endpoint] $path
    }
    set rows {}
    set stage_rows {}
    foreach row $paths {
      set rank [dict get $row rank]
      if {![dict exists $found [dict get $row to]]} {
        lappend rows [list $rank {} {} {} {} {}]
        continue
      }
      set path [dict get $found [dict get $row to]]
      lappend rows [list $rank [format_number [dict get $path slack]] [format_number [dict get $path data_arrival_time]] \
        [format_number [dict get $path required_time]] [format_number [latency $path source_clock_path]] \
        [format_number [latency $path target_clock_path]]]
      dict for {driver stage} [path_stages $path] {
        lappend stage_rows [list $rank $driver {*}$stage]
      }
    }
    write_table $out/grt_${label}_paths.tsv {rank slack arrival required launch capture} $rows
    write_table $out/grt_${label}_stages.tsv {rank driver net cell load slew driver_delay wire_delay load_slew} $stage_rows

    set rows {}
    dict for {driver net} $nets {
      set row [net_row $net $lengths $totals]
      lappend rows [lreplace $row 0 0 $driver]
    }
    write_table $out/grt_${label}_nets.tsv [list driver hpwl length vias pins {*}$layers resistance capacitance pin_cap] $rows
    puts "grt $label: [dict size $found] of [llength $paths] paths, [llength $rows] nets"
  }
}

# comparison table
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0.0
  }
  set middle [expr {$count / 2}]
  expr {$count % 2 ? [lindex $values $middle] : ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}
}

proc index_by {rows args} {
  set found {}
  foreach row $rows {
    set name [lmap key $args { dict get $row $key }]
    if {![dict exists $found $name]} {
      dict set found $name $row
    }
  }
  return $found
}

proc read_summary {file} {
  set channel [open $file]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set found {*}[split $line \t]
  }
  close $channel
  return $found
}

if {$stage eq "table"} {
  set labels [concat flow [lmap model $models { file rootname [file tail $model] }]]
  # the net list shows the flow's estimate and the first model only
  set detail_labels [lrange $labels 0 1]
  set paths [read_table $out/routed_paths.tsv]
  set nets [index_by [read_table $out/routed_nets.tsv] driver]
  set stages [index_by [read_table $out/routed_stages.tsv] driver]
  set routed_summary [read_summary $out/routed_summary.tsv]
  foreach label $labels {
    set grt_paths($label) [index_by [read_table $out/grt_${label}_paths.tsv] rank]
    set grt_nets($label) [index_by [read_table $out/grt_${label}_nets.tsv] driver]
    set grt_stages($label) [index_by [read_table $out/grt_${label}_stages.tsv] rank driver]
    set grt_summary($label) [read_summary $out/grt_${label}_summary.tsv]
  }
  set table [open $out/correlation.txt w]

  # whole design
  puts $table "whole design, slow corner, func mode (ns; limit violations exclude the pad nets)"
  puts $table [format "%-16s %10s %12s %10s %10s" source wns tns max_slew max_cap]
  foreach {name summary} [list signoff $routed_summary {*}[concat {*}[lmap label $labels { list grt_$label $grt_summary($label) }]]] {
    puts $table [format "%-16s %10s %12s %10s %10s" $name [dict get $summary wns] [dict get $summary tns] \
      [dict get $summary max_slew] [dict get $summary max_capacitance]]
  }

  # worst paths
  # data is the data path's delay, from the launching clock pin to the endpoint. The arrival adds the
  # launch clock's latency.
  puts $table "\nworst $endpoint_count endpoints of the routed layout, the same paths at global route (ns)"
  set header [format "%4s %-13s %8s %8s %8s" rank group slack arrival data]
  foreach label $labels {
    append header [format " | %-8s %8s %8s %7s" $label arrival data error]
    foreach measure {data arrival slack launch capture} {
      set shifts($label,$measure) {}
    }
  }
  puts $table "$header   endpoint"
  foreach row $paths {
    set rank [dict get $row rank]
    set data [expr {[dict get $row arrival] - [dict get $row launch]}]
    set line [format "%4d %-13s %8.3f %8.3f %8.3f" $rank [dict get $row group] [dict get $row slack] [dict get $row arrival] $data]
    foreach label $labels {
      set other [dict get $grt_paths($label) $rank]
      if {[dict get $other arrival] eq ""} {
        append line [format " | %8s %8s %8s %7s" - - - -]
        continue
      }
      set other_data [expr {[dict get $other arrival] - [dict get $other launch]}]
      set error [expr {100.0 * ($other_data / $data - 1)}]
      lappend shifts($label,data) $error
      lappend shifts($label,arrival) [expr {100.0 * ([dict get $other arrival] / [dict get $row arrival] - 1)}]
      foreach measure {slack launch capture} {
        lappend shifts($label,$measure) [expr {[dict get $other $measure] - [dict get $row $measure]}]
      }
      append line [format " | %8.3f %8.3f %8.3f %+6.1f%%" [dict get $other slack] [dict get $other arrival] $other_data $error]
    }
    puts $table "$line   [dict get $row to]"
  }

  puts $table "\ndata path delay against sign-off on those paths, and the mean shifts of slack and clock latencies (ns)"
  puts $table [format "%-16s %6s %8s %9s %8s %10s %12s %8s %8s %8s" model paths mean "mean abs" "max abs" "within 10%" \
    "arrival abs" slack launch capture]
  foreach label $labels {
    set absolute [lmap value $shifts($label,data) { expr {abs($value)} }]
    set inside [llength [lmap value $absolute { if {$value > 10.0} continue; set value }]]
    puts $table [format "%-16s %6d %+7.1f%% %8.1f%% %7.1f%% %10d %11.1f%% %+8.3f %+8.3f %+8.3f" grt_$label [llength $absolute] \
      [mean $shifts($label,data)] [mean $absolute] [tcl::mathfunc::max 0.0 {*}$absolute] $inside \
      [mean [lmap value $shifts($label,arrival) { expr {abs($value)} }]] \
      [mean $shifts($label,slack)] [mean $shifts($label,launch)] [mean $shifts($label,capture)]]
  }

  # nets
  puts $table "\nnets of those paths, of the worst slew and capacitance pins and named ones"
  puts $table "hpwl and length in um, detour = length / hpwl, layers = Metal2/Metal3/Metal4/Metal5 in um, R in ohm,"
  puts $table "C = wire C in fF without the pins, stage = driver and wire delay in ns on the first path through the net"
  set header [format "%-34s %-15s %7s %7s %6s %-20s %4s %7s %7s %6s" driver source hpwl length detour layers vias R C stage]
  foreach label $detail_labels {
    append header [format " | %-7s %6s %-20s %4s %7s %7s %6s" $label detour layers vias R C stage]
  }
  puts $table $header
  foreach label $labels {
    foreach measure {length resistance capacitance stage} {
      set ratios($label,$measure) {}
    }
  }
  foreach source {routed guides} {
    foreach layer $layers {
      set layer_sums($source,$layer) 0.0
    }
  }
  dict for {driver net} $nets {
    set hpwl [dict get $net hpwl]
    set stage ""
    set rank ""
    if {[dict exists $stages $driver]} {
      set found [dict get $stages $driver]
      set rank [dict get $found rank]
      set stage [expr {[dict get $found driver_delay] + [dict get $found wire_delay]}]
    }
    set shown -
    if {$stage ne ""} {
      set shown [format %.3f $stage]
    }
    set line [format "%-34s %-15s %7.1f %7.1f %6.2f %-20s %4d %7.1f %7.2f %6s" [string range $driver end-33 end] \
      [dict get $net source] $hpwl [dict get $net length] [ratio [dict get $net length] $hpwl] \
      [join [lmap layer [lrange $layers 1 end] { format %.0f [dict get $net $layer] }] /] [dict get $net vias] \
      [dict get $net resistance] [dict get $net capacitance] $shown]
    foreach layer $layers {
      set layer_sums(routed,$layer) [expr {$layer_sums(routed,$layer) + [dict get $net $layer]}]
      set layer_sums(guides,$layer) [expr {$layer_sums(guides,$layer) + [dict get [dict get $grt_nets(flow) $driver] $layer]}]
    }
    foreach label $labels {
      set other [dict get $grt_nets($label) $driver]
      set other_stage "-"
      if {$stage ne "" && [dict exists $grt_stages($label) [list $rank $driver]]} {
        set found [dict get $grt_stages($label) [list $rank $driver]]
        set other_stage [expr {[dict get $found driver_delay] + [dict get $found wire_delay]}]
        lappend ratios($label,stage) [ratio $other_stage $stage]
        set other_stage [format %.3f $other_stage]
      }
      if {[dict get $net length] >= 100.0} {
        foreach measure {length resistance capacitance} {
          lappend ratios($label,$measure) [ratio [dict get $other $measure] [dict get $net $measure]]
        }
      }
      if {$label in $detail_labels} {
        append line [format " | %7.1f %6.2f %-20s %4d %7.1f %7.2f %6s" [dict get $other length] \
          [ratio [dict get $other length] $hpwl] \
          [join [lmap layer [lrange $layers 1 end] { format %.0f [dict get $other $layer] }] /] \
          [dict get $other vias] [dict get $other resistance] [dict get $other capacitance] $other_stage]
      }
    }
    puts $table $line
  }

  puts $table "\nglobal route over routed, median over the nets above (length, R and C on nets of 100 um or more)"
  puts $table [format "%-16s %6s %8s %8s %8s %6s %8s" model nets length R C stages stage]
  foreach label $labels {
    puts $table [format "%-16s %6d %8.2f %8.2f %8.2f %6d %8.2f" grt_$label [llength $ratios($label,length)] \
      [median $ratios($label,length)] [median $ratios($label,resistance)] [median $ratios($label,capacitance)] \
      [llength $ratios($label,stage)] [median $ratios($label,stage)]]
  }
  puts $table "\nevery net by routed length: mean sign-off C (fF) and R (ohm), global route over sign-off as sums"
  set header [format "%-16s" "length from"]
  foreach bin $length_bins {
    append header [format " %7s um" $bin]
  }
  puts $table $header
  foreach measure {nets signoff_c c_ratio signoff_r r_ratio} {
    foreach label [expr {$measure in {c_ratio r_ratio} ? $labels : "flow"}] {
      set bins [index_by [read_table $out/grt_${label}_lengths.tsv] from]
      set line [format "%-16s" [expr {$measure in {c_ratio r_ratio} ? "$measure $label" : $measure}]]
      foreach bin $length_bins {
        append line [format " %10s" [dict get [dict get $bins $bin] $measure]]
      }
      puts $table $line
    }
  }

  puts $table "\nlength by layer over the nets above (um)"
  puts $table [format "%-16s %10s %10s %10s %10s %10s" source {*}$layers]
  foreach source {routed guides} {
    puts $table [format "%-16s %10.0f %10.0f %10.0f %10.0f %10.0f" $source {*}[lmap layer $layers { set layer_sums($source,$layer) }]]
  }
  close $table
  puts "table: $out/correlation.txt"
}
