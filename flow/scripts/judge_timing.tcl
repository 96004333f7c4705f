# Timing of a stage's database with the sign-off constraints, one mode and
# corner a session, on global-route estimates or on a given SPEF. It judges
# a stage before the next one starts and repairs nothing.
set corner $::env(JUDGE_CORNER)
set mode $::env(JUDGE_MODE)
set libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]

foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(JUDGE_ODB)

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set SIGNOFF_MODE $mode
set SIGNOFF_ROLE $corner
set SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
source $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

if { [info exists ::env(JUDGE_SPEF)] && $::env(JUDGE_SPEF) ne "" } {
  read_spef $::env(JUDGE_SPEF)
} elseif { [info exists ::env(JUDGE_EXTRACT)] && $::env(JUDGE_EXTRACT) } {
  # Routed wires at the rules' nominal capacitance, scaled by corner as
  # sign-off does it. Without a process corner the extraction gives pin
  # capacitance only.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set nominal [file rootname $::env(JUDGE_ODB)]_$corner.spef
  write_spef $nominal
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if { ![regsub -line {^\*C_UNIT 1 (PF|FF)$} $text "*C_UNIT $scale \\1" text] } {
    error "$nominal has no C_UNIT line to scale"
  }
  set handle [open $nominal w]
  puts -nonewline $handle $text
  close $handle
  read_spef $nominal
} else {
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -global_routing
}

puts "JUDGE $mode $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  puts "violating $side endpoints: [llength $ends]"
}
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3

# the host_ready round trip, the worst path of run eco-1
if { $mode ne "loc" } {
  report_checks -path_delay max -from [get_ports host_ready] -digits 3
  report_checks -path_delay min -from [get_ports host_ready] -digits 3 -format end
}
