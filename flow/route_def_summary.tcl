# the state of a block that the DEF round trip must keep, beside what the DEF itself holds: routing
# layer limits, placement status counts, and every property. Any property on a database, technology,
# instance, net or port, which this does not carry over, stops the flow
proc route_def_summary {block path} {
  set lines {}
  foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
    lappend lines "$getter [$block $getter]"
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    dict incr status [$inst getPlacementStatus]
    if { [llength [odb::dbProperty_getProperties $inst]] } {
      error "route_def_summary: instance [$inst getName] has properties"
    }
  }
  foreach key [lsort [dict keys $status]] {
    lappend lines "status $key [dict get $status $key]"
  }
  foreach net [$block getNets] {
    if { [llength [odb::dbProperty_getProperties $net]] } {
      error "route_def_summary: net [$net getName] has properties"
    }
  }
  foreach term [$block getBTerms] {
    if { [llength [odb::dbProperty_getProperties $term]] } {
      error "route_def_summary: port [$term getName] has properties"
    }
  }
  if { [llength [odb::dbProperty_getProperties [ord::get_db]]] \
       || [llength [odb::dbProperty_getProperties [ord::get_db_tech]]] } {
    error "route_def_summary: the database or technology has properties"
  }
  set names {}
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    foreach kind {String Bool Int Double} {
      set typed [odb::db${kind}Property_find $block $name]
      if { $typed ne "NULL" } {
        lappend names "property $kind {$name} [$typed getValue]"
        break
      }
    }
  }
  lappend lines {*}[lsort $names]
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}
