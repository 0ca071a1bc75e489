# Clock trunk nets held as fixed shapes around the detailed router

# The router never routes a special net and reads its special shapes as
# obstacles. Each trunk net's regular wiring is copied into special shapes
# and the net is marked special, and its guides go, since the router reads
# guides of special nets as well and stops on them. Its pins are taken off
# it until the release, because the router crashed writing access points
# for the pins of special nets (signal 11 in updateDbAccessPoints).
#
# The router keeps its spacing to the held shapes but was seen to leave
# corner spacing short against them (M2 to M4 on flow run 6). So each held
# shape below M6 also gets a routing obstruction grown by 20 nm for the
# router's time, which puts the router's wires at its spacing plus 20 nm:
# at least 38 nm on M2 and M3 and 44 nm on M4 and M5, against the corner
# spacing of 20 nm and 40 nm. The obstructions go at the release.
set trunk_keepout 20
proc hold_clock_trunks { } {
  global held_trunk_pins held_trunk_keepouts trunk_keepout
  set held_trunk_pins [dict create]
  set held_trunk_keepouts {}
  set block [ord::get_db_block]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if { [odb::dbBoolProperty_find $net clock_trunk] == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      utl::error FLW 70 "clock trunk [$net getName] has no wiring"
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
          set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          odb::dbSBox_create $swire $via $x $y NONE
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                             [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if { [lsearch -exact {M2 M3 M4 M5} [$layer getName]] < 0 } {
        continue
      }
      lappend held_trunk_keepouts [odb::dbObstruction_create $block $layer \
        [expr { $x0 - $trunk_keepout }] [expr { $y0 - $trunk_keepout }] \
        [expr { $x1 + $trunk_keepout }] [expr { $y1 + $trunk_keepout }]]
    }
    $net clearGuides
    $net setSpecial
    # A dont_touch cell (the ECO holds the clock cells) is released for the
    # disconnect and held again at the release.
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      lappend pins [list $iterm $touch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $touch
    }
    $net setDoNotTouch $net_touch
    dict set held_trunk_pins [$net getName] $pins
    incr held
  }
  return $held
}

# The router drops the regular wiring of the held nets when it writes its
# result, so the wiring is written again from the program that the trunk
# stage kept on each net (property clock_trunk_wire): the same encoder calls,
# so the tree, its junctions and its pin connections come back as they were.
# The tree is checked against the held shapes before they go.
proc release_clock_trunks { } {
  global held_trunk_pins held_trunk_keepouts
  foreach obstruction $held_trunk_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set held_trunk_keepouts {}
  set released 0
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for {name pins} $held_trunk_pins {
    set net [$block findNet $name]
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach pin $pins {
      lassign $pin iterm touch
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $touch
    }
    set property [odb::dbStringProperty_find $net clock_trunk_wire]
    if { $property == "NULL" } {
      utl::error FLW 71 "clock trunk $name has no wiring program"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junction [dict create]
    foreach line [split [$property getValue] "\n"] {
      if { [regexp {^P (\S+)$} $line -> layer] } {
        $encoder newPath [$tech findLayer $layer] ROUTED
      } elseif { [regexp {^J (\d+)$} $line -> id] } {
        $encoder newPath [dict get $junction $id] ROUTED
      } elseif { [regexp {^A (-?\d+) (-?\d+) (\d+)$} $line -> x y id] } {
        dict set junction $id [$encoder addPoint $x $y]
      } elseif { [regexp {^V (\S+) (\d+)$} $line -> via id] } {
        dict set junction $id [$encoder addTechVia [$tech findVia $via]]
      } elseif { [regexp {^I (\S+) (.*)$} $line -> mterm inst] } {
        set iterm [[$block findInst $inst] findITerm $mterm]
        if { $iterm == "NULL" || [$iterm getNet] != $net } {
          utl::error FLW 72 "clock trunk $name: pin $inst/$mterm is not on the net"
        }
        $encoder addITerm $iterm
      } elseif { [regexp {^B (.*)$} $line -> port] } {
        $encoder addBTerm [$block findBTerm $port]
      } else {
        utl::error FLW 73 "clock trunk $name: cannot read wiring line '$line'"
      }
    }
    $encoder end
    $net setWireOrdered 1
    # The rewritten wiring has the held shapes, no more and no fewer.
    set held_shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set what [[$sbox getTechVia] getName]
        } else {
          set what [[$sbox getTechLayer] getName]
        }
        lappend held_shapes [list $what [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    if { [lsort [trunk_wire_shapes $wire]] != [lsort $held_shapes] } {
      utl::error FLW 74 "clock trunk $name: the rewritten wiring differs from the held shapes"
    }
    $net destroySWires
    $net clearSpecial
    $net setDoNotTouch $net_touch
    incr released
  }
  set held_trunk_pins [dict create]
  return $released
}

# Shapes of a net's regular wiring: via name or layer, and the box
proc trunk_wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set what [[$shape getTechVia] getName]
      } else {
        set what [[$shape getTechLayer] getName]
      }
      lappend shapes [list $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
