# Each corner is timed in a session of its own, since a session with several
# corners mixes their clock latencies.
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if { [info exists ::env(FLOW_HOME)] } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set limit 3.5
if { [info exists ::env(INSERTION_LIMIT_NS)] } {
  set limit $::env(INSERTION_LIMIT_NS)
}
set checked_clocks {core_clk link_clk}
set reported_clocks {core_clk link_clk jtag_tck}

# one session a corner
if { ![info exists ::env(INSERTION_CORNER)] } {
  set corners {slow fast}
  if { [info exists ::env(INSERTION_CORNERS)] } {
    set corners $::env(INSERTION_CORNERS)
  }
  set failed 0
  puts [format "%-9s %-5s %-9s %6s %7s %7s %7s" clock corner sinks count min_ns mean_ns max_ns]
  foreach corner $corners {
    set ::env(INSERTION_CORNER) $corner
    if { [catch { exec openroad -no_init -exit -threads 4 $script 2>@1 } output] } {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if { [string match "INSERTION *" $line] } {
        puts [string range $line 10 end]
      }
    }
  }
  if { $failed } {
    puts "FAIL: insertion delay above $limit ns, or a corner could not be timed"
    exit 1
  }
  puts "PASS: insertion delay of [join $checked_clocks { and }] within $limit ns at [join $corners { and }]"
  exit 0
}

set corner $::env(INSERTION_CORNER)
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $::env(INSERTION_ODB)
set ::clock_tree_built 1
set sdc $project/flow/sdc/stereo_chip_flow.sdc
if { [info exists ::env(INSERTION_SDC)] } {
  set sdc $::env(INSERTION_SDC)
}
read_sdc $sdc

# A routed database is timed on the sign-off run's extraction of its corner,
# a placed one on the placement estimate.
if { [info exists ::env(INSERTION_SPEF_DIR)] } {
  set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
  set spef $::env(INSERTION_SPEF_DIR)/[dict get $corner_names $corner].spef
  if { ![file exists $spef] } {
    puts "INSERTION missing parasitics $spef"
    exit 1
  }
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set failed 0
foreach clock $reported_clocks {
  set arrivals(register) {}
  set arrivals(macro) {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    # A register behind an inverter sees the falling edge half a period
    # later, so the earlier of the two edges at the pin is its insertion.
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { $rise == "" || $fall == "" } {
      continue
    }
    set arrival [expr { min($rise, $fall) }]
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    lappend arrivals([expr { [$master isBlock] ? "macro" : "register" }]) $arrival
  }
  foreach kind {register macro} {
    set values $arrivals($kind)
    if { [llength $values] == 0 } {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set verdict ""
    if { $clock in $checked_clocks && $high > $limit } {
      set verdict "above $limit"
      set failed 1
    }
    puts [format "INSERTION %-9s %-5s %-9s %6d %7.3f %7.3f %7.3f %s" \
      $clock $corner $kind [llength $values] $low $mean $high $verdict]
  }
}
exit $failed
