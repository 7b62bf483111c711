# Port net names on the routed database
# The post-tree stage put the scan port buffers in with the port on a new
# net, so the chain-side net kept the port's name. A netlist writer then
# takes that net for the port itself (two drivers on scan_in, a loop through
# scan_out). Here each port's own net takes the port's name again and the
# chain-side net gets a name of its own. Names only: no wire moves.
read_db $::env(PORT_NETS_INPUT)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set name [$bterm getName]
  if {[$port_net getName] eq $name} {
    continue
  }
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    error "port $name is on net [$port_net getName], which is not a scan port"
  }
  set chain_net [$block findNet $name]
  if {$chain_net ne "NULL"} {
    $chain_net rename scan_${direction}_chain_$index
  }
  $port_net rename $name
  incr renamed
}
puts "port nets renamed: $renamed"
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getName] ne [$bterm getName]} {
    error "port [$bterm getName] is still on net [[$bterm getNet] getName]"
  }
}
write_db $::env(BUILD_DIR)/8_4_port_nets.odb
