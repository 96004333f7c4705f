# Repair on the global routes, with the built trees and the flow's own
# constraints, at both corners. The host port is set up for repair as after
# the tree, and the stage writes the flow's constraints without that.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
proc orfs_write_sdc { output_file } {
  file copy -force $::env(REPAIR_SDC_FILE) $output_file
}

estimate_parasitics -global_routing
source [file join [file dirname [info script]] host_port_repair.tcl]
puts "Global route timing before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}

# Each repair is followed by legal placement of its new cells and a new
# global route, so that the next one reads routed estimates for every net. A
# repair of slew right after the timing repair, without that step, stopped
# on a net whose route had been cut (RSZ-0074). An incremental route after
# the hold repair left ten nets short of a moved pin (EST-0026), among them
# kept clock branches, and the next repair stopped on one (RSZ-0074 again),
# so the whole design is routed again, which takes about half a minute.
proc reroute_changed {} {
  detailed_placement
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_max_fanout 8 [current_design]
set ::host_port_release 1
source [file join [file dirname [info script]] host_port_nets.tcl]
set ::host_port_release 0
repair_design_helper
reroute_changed
repair_timing_helper -setup
reroute_changed
source [file join [file dirname [info script]] host_port_nets.tcl]
repair_timing_helper -hold
reroute_changed

# Hold delay cells are weak drivers, so slew is repaired after them too: in
# run eco-1 they left the macros' BIST inputs at 1.28 ns against 0.595 ns.
repair_design_helper
reroute_changed
check_placement -verbose

estimate_parasitics -global_routing
puts "Global route timing after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 2 -format end
  report_checks -path_delay min -corner $corner -group_path_count 2 -format end
}
report_clock_skew
report_design_area

# The scan-enable trees, the own clock branches and the host data nets were
# kept whole through repair. Antenna repair may now add diodes to them.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
