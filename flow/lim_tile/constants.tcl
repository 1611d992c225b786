set db [ord::get_db]
set block [ord::get_db_block]

# CONSTANT INVERTERS
# Synthesis without ABC leaves inverters and buffers behind tie cells. One
# such inverter in each multiplier drove 87 gates with 640 ps of slew at the
# slow corner, which repair_design leaves alone because no timed path passes
# a constant. Each becomes a tie cell of its output's value, under its own
# name, and the flow then spreads the tie cells over their loads.
set ties [dict create \
  1 [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] \
  0 [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]]
set replaced 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^TIE(HI|LO)x} [[[$driver getInst] getMaster] getName] -> level]} {
      continue
    }
    set value [expr {($level eq "HI") != ($kind eq "INV")}]
    set net [$output getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set tie [odb::dbInst_create $block [dict get $ties $value] $name]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    incr replaced
    set changed 1
  }
}

# Tie cells left without a load go too.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
utl::info FLW 905 "$replaced inverters and buffers on constants replaced by tie cells"
