# SRAM PIN DIODES
# check_antennas reads an SRAM input's own metal and gate from its LEF, but not the
# layout behind them, and the SRAM's own wire alone takes up to 41% of the ratio. Each
# SRAM input, and each gate that an SRAM output drives, therefore gets a diode beside it,
# so that the short wire between them joins the diode before any upper layer does. A
# stage that splits such a net with a buffer calls this again for the new net.
proc sram_diode_anchors {block diode} {
  set anchors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$pin isInputSignal]} {
        lappend anchors $pin
        continue
      }
      if {![$pin isOutputSignal]} {
        continue
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ![$master isBlock] && $master ne $diode} {
          lappend anchors $sink
        }
      }
    }
  }
  return $anchors
}

proc diode_distance {pin diode} {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach other [[$pin getNet] getITerms] {
    if {[[$other getInst] getMaster] ne $diode} {
      continue
    }
    lassign [$other getAvgXY] found diode_x diode_y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# A diode for an SRAM pin starts just outside the macro edge that holds the pin, and one
# for a gate starts on the gate; the caller's legalization takes each to the nearest row.
proc diode_start {pin width height} {
  lassign [$pin getAvgXY] found x y
  set inst [$pin getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
  }
  set box [$inst getBBox]
  set edges [list \
    [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
    [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [$box yMax]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
    [expr {[$box xMax] - $x}] [list [$box xMax] [expr {$y - $height / 2}]]]
  set best ""
  foreach {distance place} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set start $place
    }
  }
  return $start
}

# Returns the number of diodes added. Those already within ANTENNA_REACH of their pin stay.
proc sram_diodes {block prefix} {
  set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ANTENNA_REACH) * $dbu}]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set index 0
  set added 0
  foreach pin [sram_diode_anchors $block $diode] {
    set distance [diode_distance $pin $diode]
    if {$distance ne "" && $distance <= $reach} {
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode ${prefix}_$index]
    [$inst findITerm A] connect [$pin getNet]
    $inst setLocation {*}[diode_start $pin $width $height]
    $inst setPlacementStatus PLACED
    incr added
  }
  return $added
}

# The farthest diode from its pin, in um, and the pins that have none within reach.
proc sram_diode_report {block} {
  set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ANTENNA_REACH) * $dbu}]
  set farthest 0
  set missing {}
  set count 0
  foreach pin [sram_diode_anchors $block $diode] {
    incr count
    set distance [diode_distance $pin $diode]
    if {$distance eq "" || $distance > $reach} {
      lappend missing [$pin getName]
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  set lines [list [format "SRAM pin diodes: %d pins, farthest diode %.1f um, %d without one within %s um" \
    $count [expr {double($farthest) / $dbu}] [llength $missing] $::env(ANTENNA_REACH)]]
  foreach name $missing {
    lappend lines "  no diode: $name"
  }
  return $lines
}
