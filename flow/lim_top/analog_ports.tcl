set block [ord::get_db_block]

# ANALOG INPUTS
# Port buffering in global placement also buffers link_rx_p and link_rx_n,
# which must run straight to the PHY's analog pins. Each such buffer goes and
# the PHY pin is joined to the port's net again, which is then left alone.
foreach name {link_rx_p link_rx_n} {
  set port_net [[$block findBTerm $name] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      continue
    }
    set buffered NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set buffered [$pin getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    foreach load [$buffered getITerms] {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $buffered
    utl::info FLW 930 "removed port buffer $inst_name from $name"
  }
  foreach iterm [$port_net getITerms] {
    if {![[$iterm getInst] isBlock]} {
      utl::error FLW 931 "$name still reaches [[$iterm getInst] getName]"
    }
  }
  $port_net setDoNotTouch 1
}
