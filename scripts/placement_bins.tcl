# placement bins: cell-area fill and pin count of 40 um bins of a placed database (ODB=FILE), the densest
# bins by pins, and the rows of bins in front of the coefficient SRAM rows. Used for runs/release12_trials.rst.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {40 * $dbu}]
array set area {}
array set pins {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$m isCore]} continue
  if {[string match *fill* [$m getName]] || [string match *tap* [$m getName]]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin] + [$b xMax]) / 2 / $bin}]
  set cy [expr {([$b yMin] + [$b yMax]) / 2 / $bin}]
  set k "$cx,$cy"
  if {![info exists area($k)]} {set area($k) 0.0; set pins($k) 0}
  set area($k) [expr {$area($k) + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  incr pins($k) [llength [$inst getITerms]]
}
set rows {}
foreach k [array names area] {
  lassign [split $k ,] x y
  lappend rows [list [expr {$x * 40}] [expr {$y * 40}] [expr {$area($k) / 1600.0}] $pins($k)]
}
puts "densest bins by pins (x y um, cell area fraction, pins)"
foreach r [lrange [lsort -decreasing -integer -index 3 $rows] 0 24] { puts [format "%5d %5d  %.2f  %d" {*}$r] }
set tot 0; set n 0
foreach r $rows { if {[lindex $r 2] > 0.2} {incr tot [lindex $r 3]; incr n} }
puts "mean pins per bin over bins more than 20% full: [expr {$tot / $n}]"
foreach probe {{1120 520} {1160 520} {1120 480} {1160 480} {1120 1920} {1160 1920} {1080 800}} {
  lassign $probe x y
  set k "[expr {$x/40}],[expr {$y/40}]"
  if {[info exists area($k)]} { puts [format "probe %d %d: %.2f %d" $x $y [expr {$area($k)/1600.0}] $pins($k)] }
}
foreach y {480 520 560 1880 1920 1960} {
  set line "y $y:"
  for {set x 320} {$x <= 2040} {incr x 40} {
    set k "[expr {$x/40}],[expr {$y/40}]"
    if {[info exists area($k)]} {append line [format " %3.0f" [expr {100*$area($k)/1600.0}]]} else {append line "   -"}
  }
  puts $line
}
