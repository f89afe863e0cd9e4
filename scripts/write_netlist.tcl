# ---------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a saved stage
# ---------------------------------------------------------------

# NETLIST_DB is read and written to NETLIST_OUT. Ports named in
# NETLIST_DROP_PORTS (glob patterns) are taken off first, so that a
# netlist with inserted scan outputs can be compared with RTL that
# lacks them. Their nets stay as inner nets.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

set patterns [expr {[info exists ::env(NETLIST_DROP_PORTS)] ? $::env(NETLIST_DROP_PORTS) : ""}]
set dropped 0
foreach bterm [$block getBTerms] {
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
      break
    }
  }
}
if {$patterns ne "" && !$dropped} {
  error "write_netlist: no port matches $patterns"
}

write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT), $dropped ports dropped"
