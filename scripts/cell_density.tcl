# cell area in squares of 20 um, fullest first; taps and macros left out
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set bin [expr {20 * [$block getDefUnits]}]

array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if { ![info exists area($key)] } {
    set area($key) 0
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
}
if { [array size area] == 0 } {
  error "no placed cell in $::env(DENSITY_ODB)"
}

set rows {}
foreach key [array names area] {
  lappend rows [list $key [expr {$area($key) / double($bin) / $bin}]]
}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 14] {
  puts "bin [lindex $row 0] fill [format %.2f [lindex $row 1]]"
}
