# The floorplan's regions, found from the placed survivor SRAMs: the west column, each
# unit's band with its part east of the keep-out down to the middle SRAMs, and the middle
# band around the keep-out. Each region is a list of rectangles.
proc floorplan_bands {block} {
  set core [$block getCoreArea]
  set west [$core xMax]
  foreach inst [$block getInsts] {
    if {![regexp {^(?:unit1\.)?u_lvu([01])\.u_survivor\.u_bank([0-3])\.u_macro$} [$inst getName] -> unit bank]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    if {$bank == 2} {
      set inner($unit) $box
    } elseif {$bank == 3} {
      set middle($unit) $box
    }
  }
  if {[array size inner] != 2 || [array size middle] != 2} {
    error "bands: the inner and middle survivor SRAMs are missing"
  }
  set lower [$inner(0) yMax]
  set upper [$inner(1) yMin]
  set east [expr {min([$middle(0) xMin], [$middle(1) xMin])}]
  set split [expr {([$middle(0) yMax] + [$middle(1) yMin]) / 2}]
  return [dict create \
    west_column [list [list [$core xMin] [$core yMin] $west [$core yMax]]] \
    unit0_band [list [list $west [$core yMin] [$core xMax] $lower] [list $east $lower [$core xMax] $split]] \
    middle_band [list [list $west $lower $east $upper]] \
    unit1_band [list [list $west $upper [$core xMax] [$core yMax]] [list $east $split [$core xMax] $upper]]]
}

# Cell area over row area in each region and in square bins, cells counted where their
# centre lies and fill left out. Returns the regions' densities and the highest bin's.
proc band_densities {block {bin_um 50}} {
  set dbu [$block getDbUnitsPerMicron]
  set bands [floorplan_bands $block]
  set bin [expr {$bin_um * $dbu}]
  array set cells {}
  array set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set keys [list [expr {$x / $bin}],[expr {$y / $bin}]]
    dict for {name region} $bands {
      foreach rectangle $region {
        lassign $rectangle x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          lappend keys $name
        }
      }
    }
    foreach key $keys {
      set cells($key) [expr {([info exists cells($key)] ? $cells($key) : 0.0) + $area}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name region} $bands {
      foreach rectangle $region {
        lassign $rectangle x0 y0 x1 y1
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
          set rows($name) [expr {([info exists rows($name)] ? $rows($name) : 0.0) + double($dx) * $dy}]
        }
      }
    }
    for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
      set dx [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
      set key $column,[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
      set rows($key) [expr {([info exists rows($key)] ? $rows($key) : 0.0) + double($dx) * ([$box yMax] - [$box yMin])}]
    }
  }
  set densities [dict create]
  foreach name [dict keys $bands] {
    dict set densities $name [expr {([info exists cells($name)] ? $cells($name) : 0.0) / $rows($name)}]
  }
  # Bins that are mostly halo or keep-out give no fair figure and are left out.
  set highest 0.0
  foreach key [array names rows *,*] {
    if {$rows($key) < 0.5 * $bin * $bin} {
      continue
    }
    set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    set highest [expr {max($highest, $used / $rows($key))}]
  }
  dict set densities highest_bin $highest
  return $densities
}
