# Each scan-enable root is the output of the gate that ORs the scan_en pad
# with its domain's retiming register. The resizer's chains of small buffers
# below it are taken out, and a tree of equal depth at fanout 8 goes in, cut
# by recursive bisection of the sink locations.
set block [ord::get_db_block]
set ::scan_enable_fanout 8

proc scan_enable_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_enable_is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc scan_enable_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# items are {x y iterm}; k parts of equal count
proc scan_enable_split { items parts } {
  if { $parts == 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $span_x >= $span_y ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set low_parts [expr { $parts / 2 }]
  set cut [expr { round(double([llength $items]) * $low_parts / $parts) }]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr { $cut - 1 }]] $low_parts] \
    [scan_enable_split [lrange $sorted $cut end] [expr { $parts - $low_parts }]]]
}

proc scan_enable_buffer { prefix level items } {
  set block [ord::get_db_block]
  set master_name [expr { $level == 1 ? "sg13g2_buf_2" : ($level == 2 ? "sg13g2_buf_4" : "sg13g2_buf_8") }]
  set master [[ord::get_db] findMaster $master_name]
  set name "${prefix}_buffer_$::scan_enable_count"
  incr ::scan_enable_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${prefix}_net_$::scan_enable_count"]
  [$inst findITerm X] connect $net
  set x_sum 0.0
  set y_sum 0.0
  foreach item $items {
    lassign $item x y iterm
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
    $iterm connect $net
  }
  set x [expr { round($x_sum / [llength $items]) - [$master getWidth] / 2 }]
  set y [expr { round($y_sum / [llength $items]) - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_created $inst $net
  return [list [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }] [$inst findITerm A]]
}

proc scan_enable_tree { prefix items levels } {
  if { $levels == 1 } {
    return [scan_enable_buffer $prefix 1 $items]
  }
  set capacity [expr { int(pow($::scan_enable_fanout, $levels - 1)) }]
  set parts [expr { ([llength $items] + $capacity - 1) / $capacity }]
  set children {}
  foreach part [scan_enable_split $items $parts] {
    lappend children [scan_enable_tree $prefix $part [expr { $levels - 1 }]]
  }
  return [scan_enable_buffer $prefix $levels $children]
}

# roots: the placement's OR gates fed by a retiming register
# The RTL's own OR for the clock gates' test input hangs on the core
# register too, and is no root.
set roots {}
foreach inst [$block getInsts] {
  if { ![string match *retime_reg* [$inst getName]] || [[$inst getMaster] findMTerm CLK] == "NULL" } {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match *_scan_enable_or [[$iterm getInst] getName]] } {
      set gate [$iterm getInst]
      foreach output [$gate getITerms] {
        if { [$output isOutputSignal] } {
          lappend roots [$output getNet]
        }
      }
    }
  }
}
if { [llength $roots] != 2 } {
  utl::error FLW 930 "Found [llength $roots] scan-enable roots, expected 2."
}

foreach root $roots {
  set prefix [string map {/ _ . _} [$root getName]]

  # old buffering
  set sinks {}
  set buffers {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [scan_enable_is_buffer $inst] } {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lappend items [list {*}[scan_enable_center [$iterm getInst]] $iterm]
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  # new tree
  set levels 1
  while { pow($::scan_enable_fanout, $levels) < [llength $items] } {
    incr levels
  }
  set ::scan_enable_count 0
  set ::scan_enable_created {}
  lassign [scan_enable_tree $prefix $items $levels] x y input
  $input connect $root
  foreach object $::scan_enable_created {
    $object setDoNotTouch 1
  }
  $root setDoNotTouch 1
  puts "Scan enable [$root getName]: [llength $sinks] sinks, [llength $buffers] old buffers removed,\
    $::scan_enable_count new buffers in $levels levels"
}
