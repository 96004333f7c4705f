# The touched nets' wires from the scratch session go into the rewired
# database, path by path, so that every other wire stays as the start
# layout had it.
read_db $::env(RESULTS_DIR)/6_eco_rewired.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(RESULTS_DIR)/6_eco_scratch.odb
set scratch [[$scratch_db getChip] getBlock]

set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# routing of each touched net as DEF text, from "+ ROUTED" to the end of
# its entry in the NETS section
proc def_routing { def_file nets } {
  set routing [dict create]
  set file [open $def_file]
  set in_nets 0
  set current ""
  while { [gets $file line] >= 0 } {
    set text [string trim $line]
    if { [string match "NETS *" $text] } {
      set in_nets 1
      continue
    }
    if { !$in_nets } {
      continue
    }
    if { $text == "END NETS" } {
      break
    }
    if { [string match "- *" $text] } {
      set current [lindex [split $text " "] 1]
      if { [lsearch -exact $nets $current] < 0 } {
        set current ""
      } else {
        dict set routing $current ""
      }
      continue
    }
    if { $current != "" && ([string match "+ ROUTED *" $text] || [dict get $routing $current] != "") } {
      dict append routing $current "$text\n"
    }
  }
  close $file
  foreach net $nets {
    if { ![dict exists $routing $net] || [dict get $routing $net] == "" } {
      utl::error FLW 950 "$def_file has no routing for $net."
    }
  }
  return $routing
}

proc target_via { block via } {
  set name [$via getName]
  set found [$block findVia $name]
  if { $found == "NULL" } {
    utl::error FLW 946 "Via $name of the scratch route is not in the start layout."
  }
  return $found
}

proc target_iterm { block iterm } {
  set inst [$block findInst [[$iterm getInst] getName]]
  return [$inst findITerm [[$iterm getMTerm] getName]]
}

# The decoder's getRect is not usable from Tcl, so the patches' offsets
# are read from the scratch route's DEF, in the decoder's order.
set scratch_routing [def_routing $::env(RESULTS_DIR)/6_eco_scratch.def $touched]

foreach net_name $touched {
  set patches [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} [dict get $scratch_routing $net_name]]
  set patch 0
  set net [$block findNet $net_name]
  set source [[$scratch findNet $net_name] getWire]
  if { [$net getWire] != "NULL" } {
    utl::error FLW 947 "$net_name still has wires in the rewired database."
  }
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin $wire
  set junctions [dict create]
  set opcode [$decoder next]
  while { $opcode != $::odb::dbWireDecoder_END_DECODE } {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_VWIRE {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $::odb::dbWireDecoder_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addVia [target_via $block [$decoder getVia]]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $::odb::dbWireDecoder_RECT {
        if { [llength $patches] < 5 * ($patch + 1) } {
          utl::error FLW 951 "$net_name has more patches in its wire than in the scratch DEF."
        }
        lassign [lrange $patches [expr { 5 * $patch + 1 }] [expr { 5 * $patch + 4 }]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr patch
      } \
      $::odb::dbWireDecoder_ITERM {
        $encoder addITerm [target_iterm $block [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        utl::error FLW 948 "Wire opcode $opcode of $net_name is not copied by the ECO."
      }
    set opcode [$decoder next]
  }
  $encoder end
  if { 5 * $patch != [llength $patches] } {
    utl::error FLW 952 "$net_name has $patch patches in its wire, the scratch DEF [expr { [llength $patches] / 5 }]."
  }
}

# The spliced wires must read back as the scratch route's, word for word.
write_def $::env(RESULTS_DIR)/6_eco_spliced.def
set spliced_routing [def_routing $::env(RESULTS_DIR)/6_eco_spliced.def $touched]
foreach net_name $touched {
  if { [dict get $spliced_routing $net_name] != [dict get $scratch_routing $net_name] } {
    utl::error FLW 949 "$net_name reads back with other wires than the scratch route gave it."
  }
  set segments [llength [split [string trim [dict get $spliced_routing $net_name]] "\n"]]
  puts "ECO: $net_name spliced, $segments wire and via statements"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
