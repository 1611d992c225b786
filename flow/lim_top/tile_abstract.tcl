# Stand-in views of lim_tile for the top's floorplan until the tile's own LEF
# and Liberty exist: the tile's size, its RTL ports on the spine edge (south
# in R0), M1 to M5 blocked and M5 supply straps.
set root [file normalize [file join [file dirname [info script]] ../..]]
set out $::env(TILE_ABSTRACT_DIR)
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
file mkdir $out

# PORTS FROM THE RTL
# The header is read as text, since elaborating the tile needs its memories.
set file [open $root/rtl/lim_tile.sv]
set text [read $file]
close $file
if {![regexp {module\s+lim_tile\s*#\s*\(.*?\)\s*\((.*?)\);} $text -> header]} {
  error "no port list of lim_tile in rtl/lim_tile.sv"
}
set ports {}
foreach line [split $header "\n"] {
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
    set bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    lappend ports [list $name $direction $bits]
  } elseif {[regexp {^\s*(input|output|inout)} $line]} {
    error "port line not understood: $line"
  }
}

# PIN ORDER
# Gather and serve groups in the middle third with the clock at the centre,
# the other groups split over the outer thirds, as on the tile itself.
set west {}
set middle_west {}
set middle_east {}
set east {}
foreach port $ports {
  lassign $port name direction bits
  set names [expr {$bits == 1 ? [list $name] : [lmap bit [lsearch -all [lrepeat $bits 0] 0] {string cat $name "\[$bit\]"}]}]
  switch -glob $name {
    gth_* { lappend middle_west {*}$names }
    srv_* { lappend middle_east {*}$names }
    clk { }
    gate_* - prb_* - sts_* { lappend east {*}$names }
    default { lappend west {*}$names }
  }
  foreach bit $names {
    set pin_direction($bit) $direction
  }
}

set pitch 0.048
set offset 0.012
set third [expr {$width / 3.0}]
set centre [expr {$width / 2.0}]
set locations {}
proc spread {names from to} {
  upvar pitch pitch offset offset locations locations
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  set step [expr {($last - $first) / double([llength $names])}]
  if {$step < 2} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set index [expr {$first + $step / 2.0}]
  foreach name $names {
    lappend locations $name [expr {$offset + int($index) * $pitch}]
    set index [expr {$index + $step}]
  }
}
spread $west 1.0 [expr {$third - 0.5}]
spread $middle_west [expr {$third + 0.5}] [expr {$centre - 1.0}]
spread clk [expr {$centre - 0.5}] [expr {$centre + 0.5}]
spread $middle_east [expr {$centre + 1.0}] [expr {2 * $third - 0.5}]
spread $east [expr {2 * $third + 0.5}] [expr {$width - 1.0}]

# LEF
set pin_depth 0.24
set pin_width 0.024
set strap_width 0.6
set strap_pitch 5.4
set lef [open $out/lim_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO lim_tile\n  CLASS BLOCK ;\n  FOREIGN lim_tile 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach {name x} $locations {
  puts $lef "  PIN $name\n    DIRECTION [string toupper $pin_direction($name)] ;\n    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef [format "    PORT\n      LAYER M5 ;\n        RECT %.3f 0.000 %.3f %.3f ;\n    END\n  END %s" \
    [expr {$x - $pin_width / 2}] [expr {$x + $pin_width / 2}] $pin_depth $name]
}

# Supply straps alternate VDD and VSS from the west edge, above the pin strip.
set straps {VDD {} VSS {}}
set index 0
for {set x 2.7} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
  dict lappend straps [expr {$index % 2 ? "VSS" : "VDD"}] $x
  incr index
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  foreach x [dict get $straps $net] {
    puts $lef [format "        RECT %.3f 2.000 %.3f %.3f ;" $x [expr {$x + $strap_width}] [expr {$height - 1.0}]]
  }
  puts $lef "    END\n  END $net"
}

# M1 to M4 whole. M5 clear of the pin strip and of a track either side of each strap.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "    LAYER M5 ;"
set left 0.0
foreach x [lsort -real [concat [dict get $straps VDD] [dict get $straps VSS]]] {
  puts $lef [format "      RECT %.3f 1.000 %.3f %.3f ;" $left [expr {$x - 0.1}] $height]
  set left [expr {$x + $strap_width + 0.1}]
}
puts $lef [format "      RECT %.3f 1.000 %.3f %.3f ;" $left $width $height]
puts $lef "  END\nEND lim_tile\n\nEND LIBRARY"
close $lef

# LIBERTY, PINS ONLY
set lib [open $out/lim_tile.lib w]
puts $lib "library (lim_tile_abstract) {\n  delay_model : table_lookup;\n  capacitive_load_unit (1,ff);"
puts $lib "  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  leakage_power_unit : \"1pW\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";\n  nom_voltage : 0.63;\n  nom_temperature : 100;\n  nom_process : 1;"
foreach bits [lsort -unique -integer [lmap port $ports {lindex $port 2}]] {
  puts $lib "  type (bus$bits) { base_type : array; data_type : bit; bit_width : $bits; bit_from : [expr {$bits - 1}]; bit_to : 0; downto : true; }"
}
puts $lib [format "  cell (lim_tile) {\n    area : %.3f;\n    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;" \
  [expr {$width * $height}]]
foreach port $ports {
  lassign $port name direction bits
  set electrical [expr {$direction eq "input" ? "capacitance : 1.0;" : "max_capacitance : 46.08;"}]
  if {$bits == 1} {
    puts $lib "    pin ($name) { direction : $direction; $electrical }"
  } else {
    puts $lib "    bus ($name) { bus_type : bus$bits; direction : $direction; $electrical }"
  }
}
puts $lib "  }\n}"
close $lib
