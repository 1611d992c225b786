# Buffers from repair and scan come without supply connections.
global_connect

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
    }
  }
}
