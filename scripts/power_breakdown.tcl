source flow/kit.tcl
source flow/constraints.tcl

set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_OUT)

read_db $database
foreach lib $kit_libs(typ) {
  read_liberty $lib
}
read_constraints func

# parasitics
# the sign-off extraction where there is one, else the placement's estimate
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source flow/layers.tcl
  estimate_parasitics -placement
}

# the workload's activity, as the sign-off command's simulation wrote it
namespace eval ::so {}
source $activity
report_power

# clock network
# every buffer, delay cell and clock gate from the clock pads to the register and SRAM clock pins
set clock_cells [dict create]
set nets {}
foreach port {clk hclk} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
      dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
      lappend nets [$output getNet]
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      set output [$inst findITerm X]
    }
    if {$output eq "NULL" || [dict exists $clock_cells [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    lappend nets [$output getNet]
  }
}

# per instance: name, cell, clock network, internal, switching, leakage (W)
set scene [lindex [sta::scenes] 0]
set file [open $report w]
puts $file "instance\tcell\tclock\tinternal\tswitching\tleakage"
set registers {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  set clock [dict exists $clock_cells $name]
  puts $file "$name\t$cell\t$clock\t[lindex $power 0]\t[lindex $power 1]\t[lindex $power 2]"
  if {[string match sg13g2_*df* $cell]} {
    lappend registers $inst
  }
}

# memories: read, write and standby
# each SRAM again without writes, then without any access: the differences are the write and read shares
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set name [get_full_name $inst]
  set total [lindex [sta::instance_power $inst $scene] 3]
  sta::set_power_pin_activity [get_pins $name/A_WEN] 0 0
  set no_write [lindex [sta::instance_power $inst $scene] 3]
  foreach pin {A_MEN A_REN} {
    sta::set_power_pin_activity [get_pins $name/$pin] 0 0
  }
  set standby [lindex [sta::instance_power $inst $scene] 3]
  puts $file "$name:write\t[get_property $inst ref_name]\t0\t[expr {$total - $no_write}]\t0\t0"
  puts $file "$name:read\t[get_property $inst ref_name]\t0\t[expr {$no_write - $standby}]\t0\t0"
  puts $file "$name:standby\t[get_property $inst ref_name]\t0\t$standby\t0\t0"
}

# register clock pins
# each register again with only its clock pin toggling: its internal power is then the clock pin's share
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    # the duty stays, since the cell's power depends on the held state of its pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[get_property $pin lib_pin_name] ne "CLK" && [info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
  }
}
foreach inst $registers {
  set power [sta::instance_power $inst $scene]
  puts $file "[get_full_name $inst]:clock_pin\t[get_property $inst ref_name]\t1\t[lindex $power 0]\t0\t0"
}
close $file

# signal nets: driver and loads, for the unit of each combinational cell
set file [open $report.nets w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
    }
  }
  if {$driver ne "" && [llength $loads]} {
    puts $file "$driver\t[join $loads \t]"
  }
}
close $file
