# The clock gates' test enable moves from test_mode to the core domain's
# scan enable: the gate that ORs the test term with the reset term takes the
# scan-enable net on the input that had test_mode. Wires only, no cell.
read_db $::env(RESULTS_DIR)/6_start.odb
set block [ord::get_db_block]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the test-enable gate
# Every clock gate's SCE is traced back through buffers to one gate. The
# scan flops' SCE pins belong to the scan-enable trees and are left alone.
set roots [dict create]
set gate_count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set sce [$inst findITerm SCE]
  if { $sce == "NULL" || [$sce getNet] == "NULL" } {
    continue
  }
  incr gate_count
  set driver [net_driver [$sce getNet]]
  while { $driver != "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver == "" } {
    utl::error FLW 940 "The SCE of [$inst getName] has no driving gate."
  }
  dict lappend roots [[$driver getInst] getName] [$inst getName]
}
if { [dict size $roots] != 1 } {
  utl::error FLW 941 "The clock gates' SCE comes from [dict size $roots] gates ([dict keys $roots]), not one."
}
set gate [$block findInst [lindex [dict keys $roots] 0]]
if { [[$gate getMaster] getName] != "sg13g2_nand2b_1" } {
  utl::error FLW 942 "The test-enable gate [$gate getName] is a [[$gate getMaster] getName], not sg13g2_nand2b_1."
}
set test_input [$gate findITerm A_N]
set test_net [$test_input getNet]

# The input must come from the test_mode pad, through buffers only.
set driver [net_driver $test_net]
while { $driver != "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
  set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if { $driver == "" || [[$driver getInst] getName] != "pad_south_test_mode" } {
  utl::error FLW 943 "A_N of [$gate getName] does not come from the test_mode pad."
}
puts "ECO: [$gate getName] drives the SCE of $gate_count clock gates, A_N on [$test_net getName]"

# scan-enable net
# The nearest net of the core scan-enable tree with a free load, since the
# tree's leaves drive eight pins at most.
set gate_box [$gate getBBox]
set gate_x [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]
set gate_y [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]
set pending [list [[[$block findInst core_clk_scan_enable_or] findITerm X] getNet]]
set candidates {}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
  if { $loads >= 8 } {
    continue
  }
  set box [[net_driver $net] getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y) }]
  lappend candidates [list $distance [$net getName]]
}
if { [llength $candidates] == 0 } {
  utl::error FLW 944 "No net of the core scan-enable tree has a free load."
}
set chosen [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0]
set scan_net [$block findNet [lindex $chosen 1]]
puts [format "ECO: scan enable from %s, driver %.1f um from the gate" [$scan_net getName] [expr { [lindex $chosen 0] / 1000.0 }]]

# rewire
$test_input disconnect
$test_input connect $scan_net

# Both nets are routed again in a scratch session.
set touched [list [$test_net getName] [$scan_net getName]]
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
puts $file [join $touched "\n"]
close $file

write_db $::env(RESULTS_DIR)/6_eco_rewired.odb
write_def $::env(RESULTS_DIR)/6_eco_rewired.def
