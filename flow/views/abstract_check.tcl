source $::env(DESIGN_CONFIG)

# ABSTRACT ALONE
# A fresh session reads the kit's technology LEF and the block's abstract, nothing else.
read_lef $tech_lef
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "abstract check: no macro $design in $::env(LEF_FILE)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set faults {}

# SIGNAL PINS
# Segment stream on the west edge and stripe stream on the east, both on met3, and all else
# on the south edge on met2.
set count {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend faults "$name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supply "$name [[$box getTechLayer] getName]"
    }
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0} {
      set side west
    } elseif {[$box xMax] >= $width} {
      set side east
    } elseif {[$box yMin] <= 0} {
      set side south
    } elseif {[$box yMax] >= $height} {
      set side north
    } else {
      set side inside
    }
    if {[string match s_axis_* $name]} {
      set expected "west met3"
    } elseif {[string match m_axis_* $name]} {
      set expected "east met3"
    } else {
      set expected "south met2"
    }
    if {"$side $layer" ne $expected} {
      lappend faults "$name on $side $layer, expected $expected"
    }
    dict incr count "$side $layer"
  }
}
dict for {place pins} $count {
  puts "ABSTRACT pins $place: $pins"
}

# SUPPLY PINS
# VPWR and VGND are the met5 straps and nothing else.
foreach net {VPWR VGND} {
  set found [dict filter $supply key "$net *"]
  if {[dict keys $found] ne [list "$net met5"]} {
    lappend faults "$net pins on [join [dict keys $found] {, }], expected met5 alone"
  }
  dict for {place shapes} $found {
    puts "ABSTRACT supply $place: $shapes straps"
  }
}

# OBSTRUCTIONS
# Whole-block obstructions on li1 to met4, and none on met5, where the chip routes.
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set layers $layer [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts "ABSTRACT obstructions on [join [dict keys $layers] {, }]"
foreach layer {met1 met2 met3 met4} {
  if {![dict exists $layers $layer]} {
    lappend faults "no obstruction on $layer"
  }
}
foreach layer [dict keys $layers] {
  if {$layer ni {li1 met1 met2 met3 met4}} {
    lappend faults "obstruction on $layer"
  }
}
puts [format "ABSTRACT size %.2f by %.2f um, %d signal pins" [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] [tcl::mathop::+ {*}[dict values $count]]]

foreach fault $faults {
  puts "ABSTRACT FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "ABSTRACT PASS"
