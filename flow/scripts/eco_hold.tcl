source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

source [file join [file dirname [info script]] host_port_nets.tcl]

# parasitics of the routed wires, then the host port as in the route stage's
# repairs, which reads the forwarded clock's arrival
extract_parasitics -ext_model_file $::env(RCX_RULES)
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
# below lengthens some nets, so slew and capacitance keep a fifth in hand
# (route-2 left macro read pins at 77 fF against 64).
set_max_fanout 8 [current_design]
set design_margins {-slew_margin 20 -cap_margin 20}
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -group_path_count 3 -format end
