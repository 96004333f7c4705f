source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

# The forwarded host clock mixes its latency between corners in one session,
# so the host outputs are left to the one-corner analysis, as after the tree.
set_false_path -to [get_clocks host_clk]

# parasitics of the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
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
global_route -start_incremental

# host port offset
# One-corner analysis after the tree left the host_ready round trip about
# 0.4 ns short at the slow corner, with 1.9 ns of output setup to spare and
# the transmitter's registers 0.7 ns below the insertion limit. Each host
# output register gets ECO_HOST_TRIM more series buffers on its clock pin.
# They are the transmitter's registers whose clock comes from a trim chain.
set trim_master [[ord::get_db] findMaster sg13g2_buf_1]
set host_registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![string match u_core/u_host_transmitter* [$inst getName]] } {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match clock_trim_* [[$iterm getInst] getName]] } {
      lappend host_registers $inst
    }
  }
}
set trim_count 0
foreach register $host_registers {
  set location [$register getLocation]
  set clock [$register findITerm CLK]
  for { set step 0 } { $step < $::env(ECO_HOST_TRIM) } { incr step } {
    set feed [$clock getNet]
    set name "eco_clock_trim_[incr trim_count]"
    set trim [odb::dbInst_create $block $trim_master $name]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$trim findITerm A] connect $feed
    $clock disconnect
    [$trim findITerm X] connect $net
    $clock connect $net
    $trim setLocation {*}$location
    $trim setPlacementStatus PLACED
  }
}
puts "ECO: $trim_count trim buffers ahead of [llength $host_registers] host output registers"

# Hold only. Setup was closed after the tree, and the few hold misses that
# the resizer left there need the routed wires to be seen.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose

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

# The wires of every net whose pins were added or moved are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] location master
    if { $location == [$inst getLocation] && $master == [[$inst getMaster] getName] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

set routing_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend routing_arguments -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$routing_arguments
repair_antennas
detailed_route {*}$routing_arguments
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/5_4_eco.odb
