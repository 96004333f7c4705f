# Wires that the metal fill keeps further from: every clock net, and the nets
# of each path whose setup slack at the slow corner is under
# FILL_KEEPOUT_SLACK on the extracted wires. Fill at its normal spacing
# added 11% to the wire capacitance and took 0.47 ns from the worst setup
# path of run repeat-1, and 0.2 ns of insertion delay. Nets of paths under
# FILL_CRITICAL_SLACK are critical, which also keeps fill off the layers
# above and below them. Each line gives the class (clock, critical or
# data), the layer number and the box.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
source [file join [file dirname [info script]] corner_parasitics.tcl]
corner_parasitics $::env(RESULTS_DIR)/6_fill_keepout
source [file join [file dirname [info script]] host_port_repair.tcl]

# The link_clk tree takes the critical class. Its end at the host output
# registers, which the host register delay branch clocks about 1 ns after the
# rest of the tree, came within 0.2 ns of the insertion limit, and with a
# keep-out on its own layer alone the fill added 0.25 ns there (release-1.2,
# clone of 4d0f0d9: 3.592 ns against 3.5; 3.440 ns with this class).
set critical [dict create]
set link_clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set kind clock
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin != "" && "link_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      set kind critical
      incr link_clock_nets
    }
  }
  dict set critical [$net getName] [list $kind $net]
}
set clock_nets [dict size $critical]
puts "Fill keep-out: $link_clock_nets link_clk tree nets in the critical class"

set slack_limit $::env(FILL_KEEPOUT_SLACK)
set critical_limit $::env(FILL_CRITICAL_SLACK)
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit]
set critical_paths 0
foreach path $paths {
  set kind data
  if { [get_property $path slack] < $critical_limit } {
    set kind critical
    incr critical_paths
  }
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if { $net == "" } {
      continue
    }
    set net [sta::sta_to_db_net $net]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $critical $name] || ($kind == "critical" && [lindex [dict get $critical $name] 0] == "data") } {
      dict set critical $name [list $kind $net]
    }
  }
}
set critical_nets [expr { [llength [lsearch -all -index 0 [dict values $critical] critical]] - $link_clock_nets }]
puts [format "Fill keep-out: %d clock nets, %d nets on %d paths under %.2f ns of setup slack, %d of them on %d paths under %.2f ns" \
  $clock_nets [expr { [dict size $critical] - $clock_nets }] [llength $paths] $slack_limit \
  $critical_nets $critical_paths $critical_limit]

# every wire and via shape of those nets, in database units
set layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67}
set file [open $::env(RESULTS_DIR)/fill_keepout.txt w]
set count 0
foreach entry [dict values $critical] {
  lassign $entry kind net
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set shapes [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $shapes begin $wire
  while { [$shapes getNextPath $path] } {
    while { [$shapes getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set shape_layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $shape_layers {
        if { [dict exists $layers $layer] } {
          puts $file "$kind [dict get $layers $layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          incr count
        }
      }
    }
  }
}
close $file
puts "Fill keep-out: $count shapes written"
