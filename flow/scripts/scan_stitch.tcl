# Eight chains, ordered by placement, from the link_data[7:0] pads to the
# host_data[7:0] pads. The scan flops are split into eight bands of equal
# count from south to north, chain i taking band i, which lies between its
# two pads. Within a band each clock domain is one group, swept west to east
# in columns, so a chain changes domain at most once and takes one lockup
# latch there. The core_clk group goes first and the link_clk group last,
# since the host_data pads are timed on the clock forwarded from link_clk.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column_width [ord::microns_to_dbu 20.0]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tiehi_master [[ord::get_db] findMaster sg13g2_tiehi]
set or_master [[ord::get_db] findMaster sg13g2_or2_1]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

proc db_inst { sta_inst } {
  return [sta::sta_to_db_inst $sta_inst]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

# an output without a load still drives the next scan cell
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc pad_net { pattern pin } {
  set pads [get_cells $pattern]
  if { [llength $pads] != 1 } {
    utl::error FLW 920 "Pad pattern $pattern matches [llength $pads] pads."
  }
  return [pin_net [db_inst [lindex $pads 0]] $pin]
}

proc place_at { inst location } {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# scan flops have both pins; the clock gates have only SCE, their test enable
proc is_scan_cell { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

# The first stage of a synchronizer takes its data straight from another
# domain or a pad. A chain must not end on one: its scan-out path would then
# leave the crossing with a second fan-out. The wrappers name their first
# stages, and a direct connection through buffers is caught as well.
proc is_first_stage { inst } {
  # database names escape their brackets
  set name [string map {\\ {}} [$inst getName]]
  if { [string match {*first_stage*} $name] || [string match {*stages\[0\]*} $name] } {
    return 1
  }
  set net [pin_net $inst D]
  for { set level 0 } { $level < 4 && $net != "NULL" } { incr level } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [expr { [llength [$net getBTerms]] > 0 }]
    }
    set master [$driver getMaster]
    if { [$master isPad] } {
      return 1
    }
    if { [info exists ::scan_domain($driver)] } {
      return [expr { $::scan_domain($driver) != $::scan_domain($inst) }]
    }
    if { [$master findMTerm CLK] != "NULL" } {
      return 1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc column_order { insts column_width } {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr { $x / $column_width }]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap key $keyed { lindex $key 2 }]
}

# scan flops by clock domain
set domains {core_clk link_clk}
array unset ::scan_domain
set domain_cells [dict create]
set all_cells {}
foreach clock $domains {
  set cells {}
  foreach sta_inst [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [db_inst $sta_inst]
    if { [is_scan_cell $inst] } {
      lappend cells $inst
      set ::scan_domain($inst) $clock
    }
  }
  dict set domain_cells $clock $cells
  lappend all_cells {*}$cells
}

# scan flops outside both domains keep shift off
set stray_cells {}
foreach inst [$block getInsts] {
  if { [is_scan_cell $inst] && ![info exists ::scan_domain($inst)] } {
    lappend stray_cells $inst
  }
}
foreach inst $stray_cells {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "[$inst getName]_scan_off"]
  place_at $tie [$inst getLocation]
  set net [odb::dbNet_create $block "[$inst getName]_scan_off"]
  [$tie findITerm L_LO] connect $net
  [$inst findITerm SCE] connect $net
  [$inst findITerm SCD] connect $net
}

# scan enable of each domain: the scan_en pad ORed with that domain's
# retiming register, built here beside the register
set scan_enable [dict create]
foreach sta_inst [get_cells -hierarchical *retime_reg*] {
  set retime [db_inst $sta_inst]
  set clock ""
  foreach candidate $domains {
    foreach register [all_registers -rise_clock [get_clocks $candidate] -cells] {
      if { $register == $sta_inst } {
        set clock $candidate
      }
    }
  }
  if { $clock == "" } {
    utl::error FLW 921 "Retiming register [$retime getName] is in no scan domain."
  }
  set retimed [output_net $retime Q]
  set gate [odb::dbInst_create $block $or_master "${clock}_scan_enable_or"]
  place_at $gate [$retime getLocation]
  set net [odb::dbNet_create $block "${clock}_scan_enable"]
  [$gate findITerm A] connect [pin_net $retime D]
  [$gate findITerm B] connect $retimed
  [$gate findITerm X] connect $net
  dict set scan_enable $clock $net
}
foreach clock $domains {
  if { ![dict exists $scan_enable $clock] } {
    utl::error FLW 922 "No scan-enable retiming register for $clock."
  }
  foreach inst [dict get $domain_cells $clock] {
    [$inst findITerm SCE] connect [dict get $scan_enable $clock]
  }
}

# bands of equal count, south to north
set keyed {}
foreach inst $all_cells {
  lappend keyed [list [lindex [center $inst] 1] $inst]
}
set by_height [lmap key [lsort -integer -index 0 $keyed] { lindex $key 1 }]
set total [llength $by_height]
set test_mode [pad_net pad_*_test_mode p2c]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chain order, generated by flow/scripts/scan_stitch.tcl after global placement"
puts $report "# chain position instance clock (lockup latches have no position)"

set bands {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $total / $chain_count }]
  lappend bands [lrange $by_height $start [expr { $end - 1 }]]
  set start $end
}

# A band without a link_clk flop that can end a chain trades its flop nearest
# the closest band for that band's nearest such flop, so every chain can end on
# one. A synchronizer's first stage cannot end a chain.
proc link_positions { band } {
  set positions {}
  for { set index 0 } { $index < [llength $band] } { incr index } {
    set inst [lindex $band $index]
    if { $::scan_domain($inst) == "link_clk" && ![is_first_stage $inst] } {
      lappend positions $index
    }
  }
  return $positions
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [llength [link_positions [lindex $bands $chain]]] > 0 } {
    continue
  }
  set donor ""
  for { set distance 1 } { $distance < $chain_count && $donor == "" } { incr distance } {
    foreach other [list [expr { $chain + $distance }] [expr { $chain - $distance }]] {
      if { $donor == "" && $other >= 0 && $other < $chain_count
           && [llength [link_positions [lindex $bands $other]]] > 1 } {
        set donor $other
      }
    }
  }
  if { $donor == "" } {
    utl::error FLW 924 "No band can give chain $chain a link_clk flop."
  }
  set band [lindex $bands $chain]
  set donor_band [lindex $bands $donor]
  set given [lindex [link_positions $donor_band] [expr { $donor > $chain ? 0 : "end" }]]
  set taken [expr { $donor > $chain ? [llength $band] - 1 : 0 }]
  set link_flop [lindex $donor_band $given]
  lset donor_band $given [lindex $band $taken]
  lset band $taken $link_flop
  lset bands $chain $band
  lset bands $donor $donor_band
}

set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set band [lindex $bands $chain]

  set groups {}
  foreach clock $domains {
    set cells {}
    foreach inst $band {
      if { $::scan_domain($inst) == $clock } {
        lappend cells $inst
      }
    }
    if { [llength $cells] == 0 } {
      continue
    }
    lappend groups [list $clock [column_order $cells $column_width]]
  }

  # Neither the chain nor its part before the lockup latch ends on a
  # synchronizer first stage, which would then drive a second cell.
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex $groups $index] clock cells
    set last [expr { [llength $cells] - 1 }]
    while { $last >= 0 && [is_first_stage [lindex $cells $last]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 923 "Chain $chain has no $clock flop to end a part on."
    }
    set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]
    lset groups $index [list $clock $cells]
  }

  set source [pad_net pad_*_link_data_$chain p2c]
  set source_clock ""
  set source_inst ""
  set position 0
  foreach group $groups {
    lassign $group clock cells
    if { $source_clock != "" && $source_clock != $clock } {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      place_at $latch [$source_inst getLocation]
      set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
      place_at $tie [$source_inst getLocation]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [pin_net $source_inst CLK]
      # a net named like its instance is illegal in the written Verilog
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      puts $report "$chain - $name $source_clock lockup"
      incr lockups
    }
    foreach inst $cells {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $source
      set source [output_net $inst Q]
      set source_inst $inst
      set source_clock $clock
      puts $report "$chain $position [$inst getName] $clock"
      incr position
    }
  }

  # Scan out: the RTL's scan_out stub is driven by a tie cell, which a
  # buffer from the chain's last flop replaces. Without the stub a test-mode
  # mux goes in front of the host_data pad.
  set scan_out ""
  foreach net [$block getNets] {
    set plain [lindex [split [string map {"\\" ""} [$net getName]] /] end]
    if { $plain == "scan_out\[$chain\]" } {
      set scan_out $net
    }
  }
  if { $scan_out != "" } {
    $scan_out setDoNotTouch 0
    foreach iterm [$scan_out getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        $driver setDoNotTouch 0
        $iterm disconnect
        if { [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at $buffer [$source_inst getLocation]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $scan_out
  } else {
    set pad [db_inst [get_cells pad_*_host_data_$chain]]
    set functional [pin_net $pad c2p]
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
    place_at $mux [$source_inst getLocation]
    set pad_input [odb::dbNet_create $block "scan_out_$chain"]
    [$pad findITerm c2p] disconnect
    [$pad findITerm c2p] connect $pad_input
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $source
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $pad_input
  }
  puts "Scan chain $chain: $position flops"
}
close $report
global_connect

puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches,\
  [llength $stray_cells] scan flops outside the chains"
