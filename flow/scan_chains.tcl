# four chains are stitched by location after global placement. Chain 0 holds the hclk registers, chains 1 to
# 3 share the clk registers. Chain i enters from the hrx_data[i] pad and leaves through the test multiplexer
# in front of the htx_data[i] pad, so no port is added.

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

proc pad_of {port} {
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [$pin getInst]
    }
  }
  error "port $port reaches no pad"
}

# the pad that a register's clock traces back to, through clock gates and buffers
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL"} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[string match PAD* [[$source getMaster] getType]]} {
      return $source
    }
    set pin [$source findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$source findITerm A]
    }
  }
  return NULL
}

# A register whose data comes straight from a pad or from a register of the other domain is a synchronizer's
# first stage.
proc first_stage {inst root} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match PAD* [[$source getMaster] getType]]} {
    return 1
  }
  return [expr {[$source findITerm SCE] ne "NULL" && [clock_root $source] ne $root}]
}

# registers are ordered in bands 40 um high, left to right and right to left in turn.
proc serpentine {insts} {
  set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set block [ord::get_db_block]
set clk_pad [pad_of clk]
set hclk_pad [pad_of hclk]
set domains [dict create $clk_pad {} $hclk_pad {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan register [$inst getName] is clocked from neither the clk nor the hclk pad"
  }
  dict lappend domains $root $inst
}

set chains [list [serpentine [dict get $domains $hclk_pad]]]
set ordered [serpentine [dict get $domains $clk_pad]]
set count [llength $ordered]
for {set i 0} {$i < 3} {incr i} {
  lappend chains [lrange $ordered [expr {$i * $count / 3}] [expr {($i + 1) * $count / 3 - 1}]]
}

set scan_enable [[[pad_of scan_en] findITerm p2c] getNet]
set total 0
for {set i 0} {$i < 4} {incr i} {
  set chain [lindex $chains $i]
  set root [expr {$i == 0 ? $hclk_pad : $clk_pad}]

  # the last register must not be a synchronizer's first stage, whose value may be metastable at the pin.
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [first_stage [lindex $chain $last] $root]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $i holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set net [[[pad_of "hrx_data\[$i\]"] findITerm p2c] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  set select [[driver_of [[[pad_of "htx_data\[$i\]"] findITerm c2p] getNet]] getInst]
  set scan_pin [$select findITerm A1]
  if {$scan_pin eq "NULL"} {
    error "htx_data\[$i\] is not driven by a test multiplexer"
  }
  set tie [$scan_pin getNet]
  $scan_pin disconnect
  $scan_pin connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan chain $i: [llength $chain] registers, hrx_data\[$i\] to htx_data\[$i\]"
  incr total [llength $chain]
}
puts "scan chains: $total registers"
