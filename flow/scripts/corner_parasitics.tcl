# routed wires as sign-off extracts them
# The kit's rules give nominal capacitance, and sign-off takes the slow and
# fast corners 12% above and below it. Without a process corner the
# extraction gives pin capacitance only (route-4: 1.6 fF on a net that
# sign-off read at 36.8 fF).
proc corner_parasitics { stem } {
  if { ![info exists ::corner_parasitics_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::corner_parasitics_defined 1
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
