# host_ready's nets to the host output registers
# The host output registers are clocked late for the host_ready round trip,
# so their other inputs need hold delay. Delay on host_ready's own path sat
# on the round trip: two delay cells (1.8 ns) at D in run eco-1, and one
# (0.68 ns) on a gate in front of D in run route-3. Every net from the
# host_ready pad to the registers' D pins is kept as it is, so hold delay
# goes onto the other inputs of those gates.
set block [ord::get_db_block]
set host_registers {}
foreach register [get_cells -quiet {u_core/u_host_transmitter.host_data* u_core/u_host_transmitter.host_valid* u_core/u_host_transmitter.host_last*}] {
  lappend host_registers [sta::sta_to_db_inst $register]
}
if { [llength $host_registers] == 0 } {
  utl::error FLW 933 "No host output register found."
}

# nets that reach a register's D through gates, a few levels back
set reaching [dict create]
set pending {}
foreach register $host_registers {
  set net [[$register findITerm D] getNet]
  if { $net != "NULL" } {
    lappend pending $net
  }
}
for { set level 0 } { $level < 8 && [llength $pending] > 0 } { incr level } {
  set next {}
  foreach net $pending {
    if { [dict exists $reaching [$net getName]] } {
      continue
    }
    dict set reaching [$net getName] $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { ![$iterm isOutputSignal] || [$driver findITerm CLK] != "NULL" || [[$driver getMaster] isPad] } {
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

# of those, the ones that host_ready reaches from its pad
set kept {}
set visited [dict create]
set pending [list [[[$block findInst pad_east_host_ready] findITerm p2c] getNet]]
for { set level 0 } { $level < 8 && [llength $pending] > 0 } { incr level } {
  set next {}
  foreach net $pending {
    if { [dict exists $visited [$net getName]] || ![dict exists $reaching [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    lappend kept [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || [$load findITerm CLK] != "NULL" } {
        continue
      }
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set pending $next
}
if { [llength $kept] == 0 } {
  utl::error FLW 936 "host_ready reaches no host output register."
}
# The flag stays in the database, and setup repair stops on a kept net
# (ODB-0372), so a later stage frees the nets first with host_port_release.
if { [info exists ::host_port_release] && $::host_port_release } {
  unset_dont_touch $kept
  puts "Host port: [llength $kept] nets from host_ready to the output registers freed"
} else {
  set_dont_touch $kept
  puts "Host port: [llength $kept] nets from host_ready to the output registers kept"
}
