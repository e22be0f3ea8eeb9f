# bad input of the scan flush check, written by scripts/scan_flush.sh --break FAULT into a copy of the
# database. One register has a pin tied low by a new tie cell: its scan input (scd), its reset (reset) or
# its clock (clock). BREAK_CHAIN and BREAK_POSITION pick the register, by default the 100th of chain 2.
#
# on the placed database every fault failed the check. With scd the trace ended after 99 of the 3117
# registers and the flush of chain 2 gave 1569 mismatches in 3181 bits, output stuck at 0. With reset and
# clock the trace was complete and the flush alone failed, 1569 mismatches stuck at 0 and 1612 stuck at 1.
set fault $::env(BREAK_FAULT)
set chain [expr {[info exists ::env(BREAK_CHAIN)] ? $::env(BREAK_CHAIN) : 2}]
set position [expr {[info exists ::env(BREAK_POSITION)] ? $::env(BREAK_POSITION) : 100}]
set pin_name [dict get {scd SCD reset RESET_B clock CLK} $fault]

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

proc pad_of {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [$pin getInst]
    }
  }
  error "port $port reaches no pad"
}

proc loads_through_buffers {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# register at the position along the chain
set net [[[pad_of "hrx_data\[$chain\]"] findITerm p2c] getNet]
for {set i 0} {$i < $position} {incr i} {
  set register NULL
  foreach pin [loads_through_buffers $net] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      set register [$pin getInst]
    }
  }
  if {$register eq "NULL"} {
    error "chain $chain holds fewer than $position registers"
  }
  set net [[$register findITerm Q] getNet]
}

# pin tied low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_flush_broken_tie]
set low [odb::dbNet_create $block scan_flush_broken_low]
[$tie findITerm L_LO] connect $low
set pin [$register findITerm $pin_name]
$pin disconnect
$pin connect $low
puts "broken: chain $chain, register $position of the chain ([$register getName]), $pin_name tied low"

write_db $::env(BREAK_OUT)
