# Scratch session for the metal-only ECO: only the touched nets are routed.
# Every other signal net keeps its wires as special wires, which the router
# takes as fixed shapes. The router cannot read this layout's own routed
# wires back (DRT-1010 on a turn at a wire extension), and OpenROAD stops on
# this conversion from the database, so the session starts from the DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_eco_rewired.def
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO scratch: $held nets held as $shapes special shapes, routing [join $touched {, }]"

# segment length and via count, for the splice's check
proc wire_measure { wire } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  set vias 0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        incr vias
      } else {
        incr length [expr { max([$shape getDX], [$shape getDY]) }]
      }
    }
  }
  return [list $length $vias]
}

source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if { $wire == "NULL" } {
    utl::error FLW 945 "The ECO left $net_name unrouted."
  }
  lassign [wire_measure $wire] length vias
  puts [format "ECO scratch: %s routed, %.2f um of segments, %d vias" $net_name [expr { $length / 1000.0 }] $vias]
}
write_db $::env(RESULTS_DIR)/6_eco_scratch.odb
write_def $::env(RESULTS_DIR)/6_eco_scratch.def
