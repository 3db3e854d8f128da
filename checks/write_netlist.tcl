# Netlist of a layout checkpoint for the netlist checks, without physical-only cells
#   NETLIST_DB=IN.odb NETLIST_OUT=OUT.v [NETLIST_DROP_PORTS=pattern]

read_db $::env(NETLIST_DB)

# Ports that the reference lacks become internal nets
if {[info exists ::env(NETLIST_DROP_PORTS)] && $::env(NETLIST_DROP_PORTS) ne ""} {
  set dropped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $::env(NETLIST_DROP_PORTS) [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {$dropped == 0} {
    error "no port matches $::env(NETLIST_DROP_PORTS)"
  }
  puts "dropped $dropped ports"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP* *FILL*} $::env(NETLIST_OUT)
