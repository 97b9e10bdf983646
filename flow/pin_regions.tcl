# The input stage and framer are fenced under the s_axis pin row, and the streamer under the m_axis
# row, each in a band a few rows from its edge so that the port buffers and the clock root keep the
# edge. A band is as wide as its pin row plus a margin on each side and only as tall as its cells
# need at the fill below, so that the cells spread across its whole width.
proc pin_region {name pins_pattern cells_pattern edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set pins {}
  foreach term [$block getBTerms] {
    if { [string match $pins_pattern [$term getName]] } {
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if { ![llength $pins] } {
    error "pin regions: no $pins_pattern pins"
  }
  set pins [lsort -integer $pins]

  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if { [regexp $cells_pattern [$inst getName]] } {
      lappend members $inst
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  if { [llength $members] < 100 } {
    error "pin regions: only [llength $members] cells match $cells_pattern"
  }

  set margin [ord::microns_to_dbu $::env(PIN_REGION_MARGIN)]
  set left [expr {[lindex $pins 0] - $margin}]
  set right [expr {[lindex $pins end] + $margin}]
  set left [expr {[$core xMin] + int(floor(double($left - [$core xMin]) / $site_width)) * $site_width}]
  set right [expr {[$core xMin] + int(ceil(double($right - [$core xMin]) / $site_width)) * $site_width}]
  set row_count [expr {int(ceil($area / $::env(PIN_REGION_FILL) / ($right - $left) / $row_height))}]
  set gap [expr {$::env(PIN_REGION_GAP_ROWS) * $row_height}]
  if { $edge eq "north" } {
    set top [expr {[$core yMax] - $gap}]
    set bottom [expr {$top - $row_count * $row_height}]
  } else {
    set bottom [expr {[$core yMin] + $gap}]
    set top [expr {$bottom + $row_count * $row_height}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "pin regions: %s, %d cells, %.1f um2, in x %.3f to %.3f um and y %.3f to %.3f um (%d rows)" \
    $name [llength $members] [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $top] $row_count]
}

if { $::env(INPUT_REGION) } {
  pin_region input_region s_axis_* {^u_(input|framer)[./]} north
}
if { $::env(OUTPUT_REGION) } {
  pin_region output_region m_axis_* {^u_streamer[./]} south
}
