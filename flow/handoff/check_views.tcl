set name $::env(CHECK_NAME)
set views $::env(CHECK_VIEWS)
set failures 0

proc fail {text} {
  puts "CHECK $::name FAIL: $text"
  incr ::failures
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty view $file"
    return 0
  }
  return 1
}

# Operating conditions of each corner, as the kit names them
set conditions {
  ss {PVT_0P63V_100C 0.63 100}
  tt {PVT_0P7V_25C 0.7 25}
  ff {PVT_0P77V_0C 0.77 0}
}

read_lef $::env(CHECK_TECH_LEF)

foreach level {lim_tile lim_top serdes_rx_phy} {
  # LEF
  set lef $views/$level/$level.lef
  if {![readable $lef]} continue
  if {[catch {read_lef $lef} message]} {
    fail "$lef does not read: $message"
    continue
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$lef has no macro $level"
    continue
  }
  if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "$lef gives $level no size"
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }

  # A pin under an obstruction of its own layer has no access point.
  set covered {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        foreach obstruction [$master getObstructions] {
          if {[$obstruction getTechLayer] eq [$shape getTechLayer]
              && [$obstruction xMin] < [$shape xMax] && [$shape xMin] < [$obstruction xMax]
              && [$obstruction yMin] < [$shape yMax] && [$shape yMin] < [$obstruction yMax]} {
            lappend covered [$mterm getName]
          }
        }
      }
    }
  }
  set covered [lsort -unique $covered]
  if {[llength $covered]} {
    fail "$lef obstructs [llength $covered] of its own pins on their layers: [lrange $covered 0 4]"
  }

  # LIBERTY
  foreach corner {ss tt ff} {
    set lib $views/$level/${level}_$corner.lib
    if {![readable $lib]} continue
    if {[catch {read_liberty $lib} message]} {
      fail "$lib does not read: $message"
      continue
    }
    set library [sta::find_liberty ${level}_$corner]
    if {$library eq "NULL"} {
      fail "$lib holds no library ${level}_$corner"
      continue
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} {
      fail "$lib holds no cell $level"
      continue
    }

    # Signal pins, bus bits one by one, with their directions
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set pins [$member bus_name] [get_property $member direction]
        }
        $members finish
      } elseif {![$port is_pwr_gnd]} {
        dict set pins [$port bus_name] [get_property $port direction]
      }
    }
    $iterator finish
    set missing [lsort [lmap pin [dict keys $signals] {expr {[dict exists $pins $pin] ? [continue] : $pin}}]]
    set extra [lsort [lmap pin [dict keys $pins] {expr {[dict exists $signals $pin] ? [continue] : $pin}}]]
    if {[llength $missing]} {
      fail "$lib lacks [llength $missing] pins of $lef: [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
      fail "$lib has [llength $extra] pins that $lef lacks: [lrange $extra 0 4]"
    }
    dict for {pin direction} $signals {
      if {[dict exists $pins $pin] && [dict get $pins $pin] ne $direction} {
        fail "$pin is [dict get $pins $pin] in $lib and $direction in $lef"
      }
    }

    # Supply pins and operating conditions are read from the text, which
    # the timer keeps no record of.
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pg_pins [lsort [lmap {- pin} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} $text] {set pin}]]
    if {$pg_pins ne [lsort $supplies]} {
      fail "$lib has supply pins {$pg_pins}, $lef has {[lsort $supplies]}"
    }
    lassign [dict get $conditions $corner] condition volts celsius
    if {![regexp "default_operating_conditions\\s*:\\s*\"?$condition\"?\\s*;" $text]} {
      fail "$lib has no default operating conditions $condition"
    } elseif {![regexp "operating_conditions\\s*\\(\\s*\"?$condition\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $text - body]
              || ![regexp {voltage\s*:\s*([0-9.]+)} $body - voltage]
              || ![regexp {temperature\s*:\s*(-?[0-9.]+)} $body - temperature]
              || abs($voltage - $volts) > 1e-6 || abs($temperature - $celsius) > 1e-6} {
      fail "$lib: operating conditions $condition are not at $volts V and $celsius C"
    }
    puts "CHECK $name $lib: [dict size $pins] signal pins, supplies $pg_pins, $condition"
  }
  puts "CHECK $name $lef: [dict size $signals] signal pins, supplies [lsort $supplies]"
}

if {$failures} {
  exit 1
}
puts "CHECK $name read to the end"
