source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

source [file join [file dirname [info script]] host_port_nets.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

# parasitics of the routed wires, then the host port as in the route stage's
# repairs, which reads the forwarded clock's arrival
corner_parasitics $::env(RESULTS_DIR)/5_4_eco_before
source [file join [file dirname [info script]] host_port_repair.tcl]
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# cells and places before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Slew, capacitance and fanout, with the library's fanout limit of 8 set
# for the resizer, which does not take it from Liberty. The full reroute
# below lengthens some nets, so slew and capacitance keep 30% in hand
# (route-2 left macro read pins at 77 fF against 64 with none, route-4 a
# macro BIST address at 0.624 ns against 0.595 with a fifth).
set_max_fanout 8 [current_design]
set design_margins {-slew_margin 30 -cap_margin 30}
repair_design -verbose {*}$design_margins

# clock nets over the fanout limit
# The tree builder left a few roots with more than 8 sinks (the jtag_tck
# root and the roots behind two commit clock gates). Their sinks are split
# by place into groups of 8, each behind a buffer of its own.
set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [$box xMin] [$box yMin] $iterm]
    }
  }
  if { $driver == "" || [llength $sinks] <= 8 } {
    continue
  }
  set sinks [lsort -integer -index 1 [lsort -integer -index 0 $sinks]]
  for { set first 0 } { $first < [llength $sinks] } { incr first 8 } {
    set group [lrange $sinks $first [expr { $first + 7 }]]
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    set name "eco_clock_split_[incr split_count]"
    set buffer [odb::dbInst_create $block $clock_master $name]
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "ECO: $split_count clock buffers split roots over the fanout limit"

# Hold only, then slew again behind the new delay cells. Setup was
# repaired after the tree and on the global routes.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
repair_design -verbose {*}$design_margins

# Only new and resized cells may move: the rest stay locked in place.
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    continue
  }
  lassign [dict get $before [$inst getName]] location master
  if { $master == [[$inst getMaster] getName] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again only the touched nets left the router with hundreds of
# thousands of markers against the kept wires, so every signal wire is
# routed again from new global routes, as in the route stage.
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets routed again"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# The repair above saw its own new nets without wires. Every net now has a
# global route, so hold and slew are repaired once more on those estimates.
# Each repair is followed by an incremental route of what it changed, as on
# the global routes of the route stage.
proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
puts "On the new global routes:"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
reroute_changed

# chain heads
# A scan input fed from its pad meets the whole core tree's insertion at
# hold, with no clock path in common, and route-4 missed one by 0.098 ns at
# the fast corner after this reroute. Shift leaves such a path over 20 ns of
# setup, so delay cells are added until it keeps a quarter of a nanosecond.
set head_margin 0.25
set head_cells 0
for { set round 1 } { $round <= 4 } { incr round } {
  set short {}
  foreach end [sta::find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $head_margin] {
    set pin [$end pin]
    if { [string match */SCD [get_full_name $pin]] } {
      lappend short [get_full_name $pin]
    }
  }
  if { $short == {} } {
    break
  }
  foreach name [lsort -unique $short] {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    incr head_cells
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin \
      -buffer_name eco_chain_head_$head_cells -net_name eco_chain_head_$head_cells
  }
  reroute_changed
}
puts "ECO: $head_cells delay cells at chain heads fed from their pads"

repair_design -verbose {*}$design_margins
reroute_changed

# The full route moves setup too (route-3: the SPI read's plane word from
# +0.28 to -0.09 ns), so setup is repaired once on the new routes, keeping
# the hold just repaired.
set ::host_port_release 1
source [file join [file dirname [info script]] host_port_nets.tcl]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
reroute_changed
check_placement -verbose

foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations 5

set routing_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend routing_arguments -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$routing_arguments
if { [repair_antennas] } {
  detailed_route {*}$routing_arguments
}
for { set round 1 } { $round < 5 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$routing_arguments
}
check_antennas

# last round on the routed wires
# The full route moves clock and data wires alike, and left a few hold misses
# of up to 0.1 ns at macro and chain-head inputs in route-4 and route-5, and
# slews 5% over. They are repaired on the extracted wires here, in the session
# whose router already holds the design: a router started on the written
# database reads turns at wire extensions back as diagonals (DRT-1010) and
# finds hundreds of thousands of false markers. The resizer refuses to start
# on nets changed since its last estimate (EST-0104, route-5, also after a
# new estimate from the global routes), so the extraction is written first,
# every net is estimated again from placement, and the extraction is read
# last. A repair that still refuses is reported and the
# routed database goes on as it is.
if { ![info exists ::corner_parasitics_defined] } {
  define_process_corner -ext_model_index 0 X
  set ::corner_parasitics_defined 1
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/5_4_eco_routed_$corner.spef
}
set last_round_refusals {}
if { [catch { estimate_parasitics -placement } message] } {
  lappend last_round_refusals "estimate_parasitics: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed_$corner.spef
}
set ::host_port_release 0
source [file join [file dirname [info script]] host_port_nets.tcl]
puts "On the routed wires:"
report_worst_slack -max
report_worst_slack -min

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if { [catch { repair_design -verbose -slew_margin 10 -cap_margin 10 } message] } {
  lappend last_round_refusals "repair_design: $message"
}

# setup on the extracted wires
# The global routes read some core paths 0.5 ns better than the extraction.
# Run repeat-1 kept a sg13g2_buf_1 on 200 fF of the column tracker's bin
# select and missed setup by 0.049 ns at sign-off. Sizing and pin swaps
# only, so that the reroute below stays small, and ahead of the hold repair,
# which keeps the setup slack that it finds. The host port's nets are freed
# for it, as in the rounds before, since a kept net stopped it with ODB-0372
# in run rebuild-1, and kept again against hold delay.
set ::host_port_release 1
source [file join [file dirname [info script]] host_port_nets.tcl]
if { [catch { repair_timing -setup -setup_margin 0.0 -hold_margin $::env(ECO_HOLD_MARGIN) \
                -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose } message] } {
  lappend last_round_refusals "repair_timing -setup: $message"
}
set ::host_port_release 0
source [file join [file dirname [info script]] host_port_nets.tcl]
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose } message] } {
  lappend last_round_refusals "repair_timing: $message"
}
foreach refusal $last_round_refusals {
  puts "ECO: last round refused, $refusal"
}

set locked {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $routed $name] && [dict get $routed $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lappend touched $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] cells new or resized on the routed wires, [dict size $changed] nets routed again"
global_route -end_incremental
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
if { [llength $touched] > 0 } {
  detailed_route {*}$routing_arguments
  for { set round 1 } { $round < 4 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$routing_arguments
  }
  check_antennas
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# timing after the ECO
corner_parasitics $::env(RESULTS_DIR)/5_4_eco_after
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -group_path_count 3 -format end
