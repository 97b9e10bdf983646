# what a DEF round trip must keep beside the DEF itself: routing layer limits, placement status
# counts, dont_touch cells and nets, regions and their groups, supply connection rules and every
# block property. A property on the database, technology, a cell, net or port would not be carried
# over, so it stops the flow
proc order_summary {block path} {
  set lines {}
  foreach getter {getDieArea getCoreArea} {
    set box [$block $getter]
    lappend lines "$getter [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
    lappend lines "$getter [$block $getter]"
  }

  set status [dict create]
  set untouchable {}
  foreach inst [$block getInsts] {
    dict incr status [$inst getPlacementStatus]
    if { [$inst isDoNotTouch] } {
      lappend untouchable "dont_touch cell [$inst getName]"
    }
    if { [llength [odb::dbProperty_getProperties $inst]] } {
      error "order_summary: cell [$inst getName] has properties"
    }
  }
  foreach key [lsort [dict keys $status]] {
    lappend lines "status $key [dict get $status $key]"
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      lappend untouchable "dont_touch net [$net getName]"
    }
    if { [llength [odb::dbProperty_getProperties $net]] } {
      error "order_summary: net [$net getName] has properties"
    }
  }
  lappend lines {*}[lsort $untouchable]

  foreach term [$block getBTerms] {
    if { [llength [odb::dbProperty_getProperties $term]] } {
      error "order_summary: port [$term getName] has properties"
    }
  }
  if { [llength [odb::dbProperty_getProperties [ord::get_db]]] \
       || [llength [odb::dbProperty_getProperties [ord::get_db_tech]]] } {
    error "order_summary: the database or technology has properties"
  }

  set regions {}
  foreach region [$block getRegions] {
    set boxes [lsort [lmap box [$region getBoundaries] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set members 0
    foreach group [$region getGroups] {
      incr members [llength [$group getInsts]]
    }
    lappend regions "region [$region getName] [$region getRegionType] {$boxes} cells $members"
  }
  lappend lines {*}[lsort $regions]

  set rules {}
  foreach rule [$block getGlobalConnects] {
    lappend rules "supply rule [[$rule getNet] getName] {[$rule getInstPattern]} {[$rule getPinPattern]}"
  }
  lappend lines {*}[lsort $rules]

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
