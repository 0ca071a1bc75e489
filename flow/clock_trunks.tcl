# Clock trunk nets held as fixed shapes around the detailed router

# The router never routes a special net and reads its special shapes as
# obstacles. Each trunk net's regular wiring is copied into special shapes
# and the net is marked special, and its guides go, since the router reads
# guides of special nets as well and stops on them. Its pins are taken off
# it until the release, because the router crashed writing access points
# for the pins of special nets (signal 11 in updateDbAccessPoints).
proc hold_clock_trunks { } {
  global held_trunk_pins
  set held_trunk_pins [dict create]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if { [odb::dbBoolProperty_find $net clock_trunk] == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      utl::error FLW 70 "clock trunk [$net getName] has no wiring"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
          set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $net clearGuides
    $net setSpecial
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    dict set held_trunk_pins [$net getName] $pins
    incr held
  }
  return $held
}

# The router drops the regular wiring of the held nets when it writes its
# result, so the wiring is written again from the special shapes, which it
# keeps. Every shape has the width of its layer, so a wire's centre line
# with the layer's default end extension gives back the same rectangle.
proc release_clock_trunks { } {
  global held_trunk_pins
  set released 0
  set block [ord::get_db_block]
  dict for {name pins} $held_trunk_pins {
    set net [$block findNet $name]
    foreach iterm $pins {
      $iterm connect $net
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          lassign [$sbox getViaXY] x y
          $encoder newPath [$via getBottomLayer] ROUTED
          $encoder addPoint $x $y
          $encoder addTechVia $via
        } else {
          set x0 [$sbox xMin]
          set y0 [$sbox yMin]
          set x1 [$sbox xMax]
          set y1 [$sbox yMax]
          $encoder newPath [$sbox getTechLayer] ROUTED
          if { $x1 - $x0 >= $y1 - $y0 } {
            set half [expr { ($y1 - $y0) / 2 }]
            $encoder addPoint [expr { $x0 + $half }] [expr { $y0 + $half }]
            $encoder addPoint [expr { $x1 - $half }] [expr { $y0 + $half }]
          } else {
            set half [expr { ($x1 - $x0) / 2 }]
            $encoder addPoint [expr { $x0 + $half }] [expr { $y0 + $half }]
            $encoder addPoint [expr { $x0 + $half }] [expr { $y1 - $half }]
          }
        }
      }
    }
    $encoder end
    $net destroySWires
    $net clearSpecial
    incr released
  }
  set held_trunk_pins [dict create]
  return $released
}
