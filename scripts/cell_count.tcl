yosys -import

source flow/kit.tcl

set build $::env(BUILD)
set rtl $::env(RTL_FILES)

# libraries
foreach lib $kit_libs(slow) {
  read_liberty -lib $lib
}

# elaboration
# slang gives every instance a module of its own, named type$path, so each module below has exactly
# one instance and its name says where it sits.
read_slang --keep-hierarchy --top foggia {*}$rtl
hierarchy -check -top foggia

# generic synthesis, hierarchy kept
synth -top foggia

# register names, as in flow/synth.tcl
splitnets
yosys rename -wire t:*DFF*
opt_clean

# technology mapping, as in flow/synth.tcl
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

# local cells of every module
set logic {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d}
tee -q -o $build/cell_count_stat.txt stat -liberty $cell_lib {*}$logic
tee -q -o $build/cell_count_select.txt select -count {*}$logic
tee -q -o $build/cell_count_modules.txt ls

set file [open $build/cell_count_modules.txt]
set modules {}
foreach line [split [read $file] \n] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend modules $name
  }
}
close $file

foreach name $modules {
  set cells($name) 0
  set typed($name) 0
  set flops($name) 0
  set area($name) 0.0
}
set file [open $build/cell_count_stat.txt]
set module ""
foreach line [split [read $file] \n] {
  if {[regexp {^=== (\S+)( \(partially selected\))? ===$} $line -> module]} {
    continue
  }
  if {[regexp {^ +(\d+) +\S+ +cells$} $line -> count]} {
    set cells($module) $count
  } elseif {[regexp {^ +(\d+) +\S+ +(sg13g2_\S+)$} $line -> count type]} {
    incr typed($module) $count
    if {[string match *df* $type]} {
      incr flops($module) $count
    }
  } elseif {[regexp {Chip area for module '\\?([^']+)': ([0-9.]+)} $line -> name value]} {
    set area($name) $value
  }
}
close $file

# parse checks
# a line that the patterns above miss would drop cells silently, so every module's cell types must add
# up to its count, and the modules to the design's count.
set file [open $build/cell_count_select.txt]
regexp {(\d+) objects} [read $file] -> selected
close $file
set parsed 0
foreach name $modules {
  if {$typed($name) != $cells($name)} {
    error "stat of $name: cell types add up to $typed($name), not $cells($name)"
  }
  incr parsed $cells($name)
}
if {$parsed != $selected} {
  error "stat parsed $parsed logic cells, select counts $selected"
}

# units
# a unit is a module type, or a type and instance name where one type serves two purposes. A module that
# is not a unit of its own (the synchronizer flops) counts with the nearest unit above it.
set units {
  eval_lane.u_lane    "Evaluation lanes"
  eval_lane.u_first   "First-step error units"
  argmin_tree         "Argmin tree"
  mpc_sequencer       "Sequencer"
  predictor           "Predictor"
  rls_dcd             "Estimator (RLS-DCD)"
  coef_update         "Coefficient update"
  coef_arbiter        "Coefficient arbiter"
  coef_ram            "Coefficient RAM wrappers"
  capture_ram         "Capture RAM wrappers"
  capture_ctrl        "Capture control"
  sinc3               "Decimators (sinc3)"
  sample_timer        "Sample timer"
  gate_drive          "Gate drives"
  mod_clock           "Modulator clocks"
  link_rx             "Host link receiver"
  link_tx             "Host link transmitter"
  cdc_fifo            "CDC FIFOs"
  reg_file            "Register file"
  reset_sync          "Reset synchronizers"
  clock_gate          "Clock gates"
  foggia_core         "Core top level"
  foggia              "Top level and pads"
}

foreach name $modules {
  set path [expr {$name eq "foggia" ? "foggia" : [regsub {^[^$]+\$} $name ""]}]
  set type [expr {$name eq "foggia" ? "foggia" : [regsub {\$.*$} $name ""]}]
  set leaf [string range $path [string last . $path]+1 end]
  set path_of($name) $path
  set type_of($path) [expr {[dict exists $units $type.$leaf] ? "$type.$leaf" : $type}]
}

foreach {type label} $units {
  set unit_instances($type) 0
  set unit_cells($type) 0
  set unit_flops($type) 0
  set unit_area($type) 0.0
  set unit_paths($type) {}
}
set folded {}
foreach name $modules {
  set path $path_of($name)
  set owner $path
  while {![info exists type_of($owner)] || ![dict exists $units $type_of($owner)]} {
    set owner [string range $owner 0 [string last . $owner]-1]
  }
  set type $type_of($owner)
  if {$owner eq $path} {
    incr unit_instances($type)
    set pattern [regsub -all {\[\d+\]} [regsub {^foggia\.} $path ""] {[*]}]
    if {$pattern ni $unit_paths($type)} {
      lappend unit_paths($type) $pattern
    }
  } elseif {$type_of($path) ni $folded} {
    lappend folded $type_of($path)
  }
  incr unit_cells($type) $cells($name)
  incr unit_flops($type) $flops($name)
  set unit_area($type) [expr {$unit_area($type) + $area($name)}]
}
log "cell count: [join $folded {, }] counted with the unit above"

# numbered instances (u_coef_ram0 to 3) share one path
foreach {type label} $units {
  set stems {}
  foreach pattern $unit_paths($type) {
    dict lappend stems [regsub {\d+$} $pattern ""] $pattern
  }
  set unit_paths($type) [lmap {stem members} $stems {expr {[llength $members] > 1 ? "$stem*" : [lindex $members 0]}}]
}

# table
proc grouped {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set table [open $build/cell_count.rst w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table "   :widths: 22 38 10 10 10 10"
puts $table ""
puts $table "   * - Unit"
puts $table "     - Instance path"
puts $table "     - Instances"
puts $table "     - Logic cells"
puts $table "     - Flops"
puts $table "     - Area (um2)"
set total_instances 0
set total_cells 0
set total_flops 0
set total_area 0.0
foreach {type label} $units {
  if {[llength $unit_paths($type)] > 4} {
    set where "every ``$type`` instance"
  } else {
    set where [join [lmap path $unit_paths($type) {string cat ``$path``}] ", "]
  }
  puts $table "   * - $label"
  puts $table "     - $where"
  puts $table "     - $unit_instances($type)"
  puts $table "     - [grouped $unit_cells($type)]"
  puts $table "     - [grouped $unit_flops($type)]"
  puts $table "     - [grouped $unit_area($type)]"
  incr total_instances $unit_instances($type)
  incr total_cells $unit_cells($type)
  incr total_flops $unit_flops($type)
  set total_area [expr {$total_area + $unit_area($type)}]
}
puts $table "   * - Total"
puts $table "     -"
puts $table "     - $total_instances"
puts $table "     - [grouped $total_cells]"
puts $table "     - [grouped $total_flops]"
puts $table "     - [grouped $total_area]"
close $table

log [format "hierarchical logic cells %d, flops %d, area %.0f um2 (no buffers, ties, pads or macros)" \
  $total_cells $total_flops $total_area]
