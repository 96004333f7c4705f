# Branches that the tree builder leaves out, built once the register trees
# exist and the clocks are propagated: the forwarded host clock and the link
# receiver's pad registers from the link clock root, and the macro clocks on
# an early branch of core_clk. Series delay then goes ahead of the clock
# gates, the host port's output registers and the macro leaves.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set segment [ord::microns_to_dbu 400.0]
set core [$block getCoreArea]

proc branch_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr { round($x) - [$master getWidth] / 2 }] [expr { round($y) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers every segment along a straight run, returning the last net
proc branch_run { prefix master from_x from_y to_x to_y input_net segment } {
  set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set steps [expr { max(1, int(ceil(double($length) / $segment))) }]
  set net $input_net
  for { set step 1 } { $step <= $steps } { incr step } {
    set fraction [expr { double($step) / $steps }]
    set net [branch_buffer "${prefix}_$step" $master \
      [expr { $from_x + ($to_x - $from_x) * $fraction }] \
      [expr { $from_y + ($to_y - $from_y) * $fraction }] $net]
  }
  return $net
}

proc pad_center { pad } {
  set box [[[ord::get_db_block] findInst $pad] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clamp_to_core { x y } {
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 5.0]
  return [list \
    [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }] \
    [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]]
}

proc late_arrival { pin } {
  if { ![string match _*_p_Pin $pin] } {
    set pin [get_pins $pin]
  }
  set value [get_property $pin arrival_max_rise]
  if { $value == "" } {
    return 0.0
  }
  return $value
}

# Series buffers ahead of a clock input. Each entry of targets is
# {key iterm measure target}: iterm is the clock input to delay, measure the
# pin whose late arrival should reach target. The step of one buffer is
# measured after the first round.
proc trim_clock_inputs { label targets } {
  set trim_master [[ord::get_db] findMaster sg13g2_buf_2]
  set step 0.09
  set previous [dict create]
  for { set round 0 } { $round < 5 } { incr round } {
    # Stacked trim buffers spread out when legalized, which lengthens their
    # wires, so every round is measured on a legal placement.
    detailed_placement
    estimate_parasitics -placement
    set steps {}
    set plan {}
    set worst 0.0
    foreach entry $targets {
      lassign $entry key iterm measure target
      set arrival [average_arrival $measure]
      if { [dict exists $previous $key] } {
        lassign [dict get $previous $key] old_arrival old_count
        if { $old_count > 0 } {
          lappend steps [expr { ($arrival - $old_arrival) / $old_count }]
        }
      }
      set target_value [average_arrival $target]
      set shortfall [expr { $target_value - $arrival }]
      set worst [expr { max($worst, abs($shortfall)) }]
      lappend plan [list $key $iterm $arrival $shortfall]
    }
    if { [llength $steps] > 0 } {
      set measured [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
      if { $measured > 0.02 } {
        set step $measured
      }
    }
    set inserted 0
    set changed 0
    foreach entry $plan {
      lassign $entry key iterm arrival shortfall
      set count [expr { min(40, int(floor($shortfall / $step + 0.5))) }]
      set inst [$iterm getInst]
      set location [$inst getLocation]
      for { set i 0 } { $i > $count } { incr i -1 } {
        set trim [trim_driver $iterm]
        if { $trim == "" } {
          break
        }
        set trim_output [[$trim findITerm X] getNet]
        set feed [[$trim findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $trim_output
        $iterm connect $feed
        incr inserted -1
        incr changed
      }
      for { set i 0 } { $i < $count } { incr i } {
        set feed [$iterm getNet]
        $iterm disconnect
        set name "clock_trim_[incr ::clock_trim_count]"
        while { [[ord::get_db_block] findInst $name] != "NULL" } {
          set name "clock_trim_[incr ::clock_trim_count]"
        }
        set net [branch_buffer $name $trim_master [lindex $location 0] [lindex $location 1] $feed]
        $iterm connect $net
        incr inserted
        incr changed
      }
      dict set previous $key [list $arrival [expr { max(0, $count) }]]
    }
    puts [format "%s round %d: worst offset %.3f ns, %d trim buffers added or removed, step %.3f ns" \
      $label $round $worst $inserted $step]
    if { $changed == 0 } {
      break
    }
  }
}

proc trim_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] && [string match clock_trim_* [[$other getInst] getName]] } {
      return [$other getInst]
    }
  }
  return ""
}

proc average_arrival { pins } {
  if { [string is double -strict $pins] } {
    return $pins
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# registers on trunk nets
# The tree builder hangs a few registers straight on nets between its own
# buffers, up to a millimetre from the driver (route-2: the link scan-enable
# retiming register at 193 ps of clock slew). Each gets a leaf buffer beside it.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_reach [ord::microns_to_dbu 200.0]
set trunk_leaves 0
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match sg13g2_buf_* [$master getName]] } {
      incr buffers
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [$master findMTerm Q] != "NULL" } {
      lappend registers $iterm
    }
  }
  if { $driver == "" || $buffers == 0 } {
    continue
  }
  lassign [inst_center $driver] driver_x driver_y
  foreach iterm $registers {
    lassign [inst_center [$iterm getInst]] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $trunk_reach } {
      continue
    }
    $iterm disconnect
    set leaf [branch_buffer "clock_trunk_leaf_$trunk_leaves" $trunk_master $x $y $net]
    $iterm connect $leaf
    incr trunk_leaves
  }
}
puts "Trunk registers: $trunk_leaves given a leaf buffer"

# registers far from their leaf
# The tree builder can hang a register on a leaf a millimetre away (release
# clone of 9f8d838: a TAP register 1 mm from its leaf at 164 ps of clock slew
# at the typical corner). Each such register moves to the nearest leaf of the
# same tree that has room, since every leaf of a tree sits at the same depth.
set leaf_room $::env(CTS_CLUSTER_SIZE)
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  if { ![regexp {_leaf_(?:[0-9]+_)?(.+)$} [$net getName] -> tree] } {
    continue
  }
  set driver ""
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [$master findMTerm Q] != "NULL" } {
      incr sinks
    } else {
      incr others
    }
  }
  if { $driver == "" || $others > 0 || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [inst_center $driver] x y
  dict set leaves [$net getName] [list $tree $x $y $sinks]
}

set far_registers {}
foreach name [lsort [dict keys $leaves]] {
  lassign [dict get $leaves $name] tree driver_x driver_y
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    set reach [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $reach > $trunk_reach } {
      lappend far_registers [list $iterm $name $tree $x $y $reach]
    }
  }
}

set moved_registers 0
foreach far $far_registers {
  lassign $far iterm name tree x y reach
  set nearest ""
  foreach other [lsort [dict keys $leaves]] {
    lassign [dict get $leaves $other] other_tree other_x other_y other_sinks
    if { $other_tree != $tree || $other_sinks >= $leaf_room } {
      continue
    }
    set distance [expr { abs($x - $other_x) + abs($y - $other_y) }]
    if { $distance < $reach } {
      set nearest $other
      set reach $distance
    }
  }
  if { $nearest == "" } {
    puts "Register [[$iterm getInst] getName] stays [ord::dbu_to_microns $reach] um from its leaf"
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $nearest]
  dict set leaves $nearest [lreplace [dict get $leaves $nearest] 3 3 [expr { [lindex [dict get $leaves $nearest] 3] + 1 }]]
  dict set leaves $name [lreplace [dict get $leaves $name] 3 3 [expr { [lindex [dict get $leaves $name] 3] - 1 }]]
  puts "Register [[$iterm getInst] getName] moved to leaf $nearest, [ord::dbu_to_microns $reach] um away"
  incr moved_registers
}
puts "Far registers: $moved_registers moved to a nearer leaf"

# forwarded host clock
# The host pad takes link_clk straight from the link pad through a run of
# large buffers at a long pitch across the north of the stacks, so that the
# forwarding point is well ahead of the transmitter's output registers at the
# end of the link tree.
lassign [pad_center pad_west_link_clk] link_x link_y
lassign [pad_center pad_east_host_clk] host_x host_y
lassign [clamp_to_core $link_x $link_y] start_x start_y
lassign [clamp_to_core $host_x $host_y] end_x end_y
set host_net [branch_run host_clock_forward [[ord::get_db] findMaster sg13g2_buf_16] \
  $start_x $start_y $end_x $end_y [$block findNet $::host_clock_net] [ord::microns_to_dbu 800.0]]
[[$block findInst pad_east_host_clk] findITerm c2p] connect $host_net

# link receiver
# The pad registers of the link inputs hang on a short branch from the link
# clock root, so that the hold delay on every link input stays small.
set receiver_sinks $::receiver_clock_pins
if { [llength $receiver_sinks] > 0 } {
  set x_sum 0
  set y_sum 0
  set keyed {}
  foreach iterm $receiver_sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr x_sum $x
    incr y_sum $y
    lappend keyed [list $y $x $iterm]
  }
  set center_x [expr { $x_sum / [llength $receiver_sinks] }]
  set center_y [expr { $y_sum / [llength $receiver_sinks] }]
  lassign [clamp_to_core $link_x $link_y] start_x start_y
  set trunk [branch_run link_receiver_clock $branch_master $start_x $start_y $center_x $center_y \
    [$block findNet $::host_clock_net] $segment]
  set groups [expr { ([llength $keyed] + 7) / 8 }]
  if { $groups > 8 } {
    utl::error FLW 931 "[llength $keyed] receiver registers need more than one level of leaves."
  }
  set keyed [lsort -integer -index 0 $keyed]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $keyed [expr { $group * 8 }] [expr { $group * 8 + 7 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
    set y [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members] }]
    set leaf [branch_buffer link_receiver_clock_leaf_$group $branch_master $x $y $trunk]
    foreach member $members {
      [lindex $member 2] connect $leaf
    }
  }
  puts "Link receiver branch: [llength $receiver_sinks] registers on $groups leaves"
}

# macro branch
# Each stack gets a run from the core clock pad to its centre, then one leaf
# buffer per macro driving both clock pins.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set core_center_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
lassign [pad_center pad_south_core_clk] pad_x pad_y
lassign [clamp_to_core $pad_x $pad_y] root_x root_y
set macro_root [$block findNet $::macro_clock_net]

set leaf_of [dict create]
foreach side {west east} {
  set stack {}
  foreach inst $macros {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    if { ($side == "west") == ($pin_x < $core_center_x) } {
      lappend stack $inst
    }
  }
  set x_sum 0
  set y_sum 0
  foreach inst $stack {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    incr x_sum [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    incr y_sum [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set stack_x [expr { $x_sum / [llength $stack] }]
  set stack_y [expr { $y_sum / [llength $stack] }]
  set trunk [branch_run macro_clock_${side}_up $branch_master $root_x $root_y $root_x $stack_y $macro_root $segment]
  set trunk [branch_run macro_clock_${side}_across $branch_master $root_x $stack_y $stack_x $stack_y $trunk $segment]
  foreach inst $stack {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set name "macro_clock_leaf_[string map {/ _} [$inst getName]]"
    set leaf [branch_buffer $name $branch_master [$pin_box xMin] [$pin_box yMin] $trunk]
    [$inst findITerm A_CLK] connect $leaf
    [$inst findITerm A_BIST_CLK] connect $leaf
    dict set leaf_of $inst [[$block findInst $name] findITerm A]
  }
}

set_propagated_clock [all_clocks]

# clock gates
# The tree builder takes the clock gates as macros and balances their
# branches only coarsely, so the gated registers come early. Each gate gets
# series delay up to the mean arrival of the free registers of its clock.
set gated [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set pending [list [$output getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set sink_output [$sink findITerm X]
      if { $sink_output == "NULL" } {
        set sink_output [$sink findITerm Y]
      }
      if { [[$sink getMaster] findMTerm CLK] == "NULL" && [[$sink getMaster] findMTerm GATE_N] == "NULL" \
        && $sink_output != "NULL" && [$sink_output getNet] != "NULL" } {
        lappend pending [$sink_output getNet]
      } else {
        dict set gated [$sink getName] [$inst getName]
      }
    }
  }
}
estimate_parasitics -placement
set targets {}
foreach clock {core_clk link_clk jtag_tck} {
  set free {}
  set members [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [dict exists $gated [$cell getName]] } {
      dict lappend members [dict get $gated [$cell getName]] $pin
    } elseif { ![[$cell getMaster] isBlock] } {
      lappend free $pin
    }
  }
  if { [llength $free] == 0 } {
    continue
  }
  set free_mean [average_arrival $free]
  dict for {gate pins} $members {
    lappend targets [list $gate [[$block findInst $gate] findITerm CLK] $pins $free_mean]
  }
}
trim_clock_inputs "Clock gates" $targets

# host port offset
# The transmitter's output registers are clocked later than the rest of the
# link tree, which widens the offset to the forwarded clock for hold on the
# host outputs and gives the host_ready round trip the same time.
set host_registers {}
foreach pattern {pad_*_host_data_* pad_*_host_valid pad_*_host_last} {
  foreach pad [$block getInsts] {
    if { ![string match $pattern [$pad getName]] || ![[$pad getMaster] isPad] } {
      continue
    }
    set pending [list [[$pad findITerm c2p] getNet]]
    for { set level 0 } { $level < 4 && [llength $pending] > 0 } { incr level } {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          set driver [$iterm getInst]
          if { [$driver findITerm CLK] != "NULL" } {
            if { [string match *u_host_transmitter* [$driver getName]] } {
              lappend host_registers $driver
            }
            continue
          }
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
      set pending $next
    }
  }
}

# Object handles print as memory addresses, so the registers are ordered by
# name; an order by handle changed from run to run and so did the branch.
set host_names [lsort -unique [lmap register $host_registers { $register getName }]]
if { [llength $host_names] == 0 } {
  utl::error FLW 933 "No host output register found behind the host pads."
}
estimate_parasitics -placement
set host_clock_pins [lmap name $host_names { get_pins $name/CLK }]
set host_target [expr { [average_arrival $host_clock_pins] + $::env(HOST_REGISTER_DELAY) }]

# tap on the link tree
# The branch starts from the leaf net that clocked most of these registers,
# so it leaves the tree at the east end where the registers sit.
set tap_count [dict create]
foreach name $host_names {
  dict incr tap_count [[[$block findInst $name] findITerm CLK] getNet]
}
set tap_net ""
set tap_best 0
foreach name $host_names {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if { [dict get $tap_count $net] > $tap_best } {
    set tap_net $net
    set tap_best [dict get $tap_count $net]
  }
}
set tap_x 0
set tap_y 0
foreach iterm [$tap_net getITerms] {
  if { [$iterm isOutputSignal] } {
    lassign [inst_center [$iterm getInst]] tap_x tap_y
  }
}
foreach name $host_names {
  [[$block findInst $name] findITerm CLK] disconnect
}

# leaves and root
# Registers are grouped by height, eight at most a leaf, each leaf at its
# group's centre and the root at the centre of the leaves.
set keyed {}
foreach name $host_names {
  lassign [inst_center [$block findInst $name]] x y
  lappend keyed [list $y $x $name]
}
set keyed [lsort -integer -index 0 $keyed]
set groups [expr { ([llength $keyed] + 7) / 8 }]
set per_group [expr { double([llength $keyed]) / $groups }]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set leaves {}
for { set group 0 } { $group < $groups } { incr group } {
  set members [lrange $keyed [expr { round($group * $per_group) }] [expr { round(($group + 1) * $per_group) - 1 }]]
  set x [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
  set y [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members] }]
  lappend leaves [list $x $y $members]
}
set root_x [expr { [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 0 }]] / [llength $leaves] }]
set root_y [expr { [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]] / [llength $leaves] }]
set root_net [branch_buffer host_register_clock_root $root_master $root_x $root_y $tap_net]
set index 0
foreach leaf $leaves {
  lassign $leaf x y members
  set net [branch_buffer host_register_clock_leaf_$index $leaf_master $x $y $root_net]
  foreach member $members {
    [[$block findInst [lindex $member 2]] findITerm CLK] connect $net
  }
  incr index
}

# delay line
# Buffers in a column beside the root, two rows apart, as many as bring the
# registers' mean late arrival to the target. The tap's own driver takes the
# long wire to the first of them, so every buffer adds about the same step.
# The count is measured on the branch without delay, then once more with the
# first count in place.
proc host_delay_line { count tap_net tap_y root_x root_y master } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match host_register_clock_delay_* [$inst getName]] } {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set root_input [[$block findInst host_register_clock_root] findITerm A]
  $root_input disconnect
  set pitch [expr { ($tap_y >= $root_y ? 2 : -2) * [$master getHeight] }]
  set net $tap_net
  for { set stage 1 } { $stage <= $count } { incr stage } {
    set y [expr { $root_y + ($count + 1 - $stage) * $pitch }]
    set net [branch_buffer host_register_clock_delay_$stage $master $root_x $y $net]
  }
  $root_input connect $net
}
set host_delay_count 0
set host_step 0.09
set host_arrival 0.0
for { set round 0 } { $round < 3 } { incr round } {
  host_delay_line $host_delay_count $tap_net $tap_y $root_x $root_y $delay_master
  detailed_placement
  estimate_parasitics -placement
  set arrival [average_arrival $host_clock_pins]
  if { $round > 0 && $host_delay_count > 0 } {
    set host_step [expr { max(0.02, ($arrival - $host_arrival) / $host_delay_count) }]
  }
  if { $round == 0 } {
    set host_arrival $arrival
  }
  set count [expr { max(0, int(floor(($host_target - $host_arrival) / $host_step + 0.5))) }]
  puts [format "Host output registers round %d: %d delay buffers, mean arrival %.3f ns, target %.3f ns, step %.3f ns" \
    $round $host_delay_count $arrival $host_target $host_step]
  if { $count == $host_delay_count || $round == 2 } {
    break
  }
  set host_delay_count $count
}
set arrivals [lmap pin $host_clock_pins { late_arrival $pin }]
puts [format "Host port: %d output registers on %d leaves, %d delay buffers, arrival %.3f to %.3f ns" \
  [llength $host_names] [llength $leaves] $host_delay_count \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# registers that drive each macro's inputs
# Only these set the macro's input hold. The read registers behind A_DOUT
# gain setup from any lead, so they take no part in the target.
set drivers [dict create]
foreach inst $macros {
  set name [$inst getName]
  set data_inputs {}
  foreach pin [get_pins $name/A_* -filter "direction == input"] {
    if { ![regexp {A_(BIST_)?CLK$} [get_full_name $pin]] } {
      lappend data_inputs $pin
    }
  }
  set clock_pins {}
  foreach register [get_fanin -to $data_inputs -flat -startpoints_only -only_cells] {
    set escaped [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $register]]
    set pin [get_pins -quiet $escaped/CLK]
    if { [llength $pin] == 1 } {
      lappend clock_pins $pin
    }
  }
  dict set drivers $inst [lsort -unique $clock_pins]
}

# The macros are clocked ahead of the earliest register that drives them by
# the lead. With a target at the mean of all the registers around a macro,
# the early ones among them missed the macro's input hold by up to 0.2 ns at
# the slow corner.
set lead $::env(MACRO_CLOCK_LEAD)
estimate_parasitics -placement
set targets {}
foreach inst $macros {
  set earliest ""
  foreach pin [dict get $drivers $inst] {
    set arrival [late_arrival $pin]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
  }
  if { $earliest eq "" } {
    utl::error FLW 932 "No register drives the inputs of [$inst getName]."
  }
  lappend targets [list [$inst getName] [dict get $leaf_of $inst] [list [get_pins [$inst getName]/A_CLK]] \
    [expr { $earliest - $lead }]]
}
trim_clock_inputs "Macro branch" $targets

foreach net [$block getNets] {
  set name [$net getName]
  if { [string match host_clock_forward_* $name] || [string match macro_clock_* $name]
    || [string match link_receiver_clock_* $name] || [string match clock_trim_* $name]
    || [string match host_register_clock_* $name] } {
    $net setDoNotTouch 1
  }
}
