source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set eco $::env(ECO_BUILD)
read_db $eco/1_eco_patch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_keys {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NEW CELLS
# Fill is taken out and put back at routing, where it takes the same names in the rows
# that the ECO leaves alone.
remove_fillers
set added {}
array set is_added {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend added $inst
    set is_added($inst) 1
  }
}

# A new register behind a clock gate starts among the registers of that gate, so that it
# joins the gate's tree where the tree already is.
set channel [open $eco/objects/eco_registers.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name clock
  lassign $clock kind source
  if {$kind ne "instance"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [clock_tree_nets [[[$block findInst $source] findITerm GCLK] getNet]] {
    foreach pin [net_sinks $net] {
      set sink [$pin getInst]
      if {[is_register $sink] && [$sink isPlaced]} {
        lassign [center $sink] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count} {
    set inst [$block findInst $name]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
close $channel

# A new gate that reads base nets or ports starts at the mean of their drivers, so that
# the base's nets, whose drivers the ECO may not resize, stay short, and the long wires
# are driven by the ECO's own cells, which the repair may size and buffer. Any other new
# cell starts at the mean of the placed pins on its nets, the new cells placed so far
# included.
foreach inst $added {
  if {[$inst isPlaced]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![info exists is_added([$driver getInst])]} {
      lassign [center [$driver getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}

set pending {}
foreach inst $added {
  if {![$inst isPlaced]} {
    lappend pending $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
  set waiting {}
  set located {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced] && ![[$other_inst getMaster] isBlock]} {
          lassign [center $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      lappend located [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      lappend waiting $inst
    }
  }
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending]} {
  error "eco_place: no placed neighbour for [llength $pending] new cells, first [[lindex $pending 0] getName]"
}

# CLOCK
# Each new register goes on a net of its domain's existing tree that has fanout to spare:
# the nearest leaf first, and only when no leaf has room the lowest net above the leaves.
# A net is a leaf if the base's tree drove registers from it.
set fanout $::env(ECO_FANOUT)
set registers {}
set clock_lines {}
set trees [dict create]
set channel [open $eco/objects/eco_registers.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name clock
  lassign $clock kind source
  set inst [$block findInst $name]
  if {![dict exists $trees $clock]} {
    if {$kind eq "port"} {
      set root [[$block findBTerm $source] getNet]
    } else {
      set root [[[$block findInst $source] findITerm GCLK] getNet]
    }
    set tree {}
    set depth 0
    foreach net [clock_tree_nets $root] {
      set leaf 0
      foreach pin [net_sinks $net] {
        if {![is_repeater [$pin getInst]]} {
          set leaf 1
        }
      }
      lappend tree [list $net $leaf $depth]
      incr depth
    }
    dict set trees $clock $tree
  }
  set best ""
  foreach entry [dict get $trees $clock] {
    lassign $entry net leaf depth
    set sinks [net_sinks $net]
    if {[llength $sinks] >= $fanout} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
      lassign [center [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $sinks]
    set place [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [center $inst]}]
    set key [list [expr {1 - $leaf}] [expr {$leaf ? 0 : -$depth}] [distance $place [center $inst]] $net]
    if {$best eq "" || [lsort -command compare_keys [list $key $best]] eq [list $key $best]} {
      set best $key
    }
  }
  if {$best eq ""} {
    error "eco_place: no net under $source has fanout to spare for $name"
  }
  set net [lindex $best 3]
  [$inst findITerm CLK] connect $net
  lappend clock_lines [format "  %-36s on %-36s %s, %d sinks now" $name [$net getName] \
    [expr {[lindex $best 0] ? "above the leaves" : "leaf"}] [llength [net_sinks $net]]]
  lappend registers $inst
}
close $channel

# SCAN
# A new register goes into the chain of its clock ahead of the nearest flip-flop there,
# and takes that flip-flop's shift input and enable, so that every chain keeps its ends.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The nearest net of the scan enable's tree that has fanout to spare.
proc nearest_enable {block inst fanout} {
  set best ""
  foreach net [$block getNets] {
    set sinks [net_sinks $net]
    if {[llength $sinks] >= $fanout} {
      continue
    }
    set enables 0
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
      if {[[$pin getMTerm] getName] eq "SCE" && [is_register [$pin getInst]]} {
        incr enables
        lassign [center [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {!$enables} {
      continue
    }
    set gap [distance [list [expr {$sum_x / $enables}] [expr {$sum_y / $enables}]] [center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "eco_place: no scan enable net has fanout to spare for [$inst getName]"
  }
  return [lindex $best 1]
}

set chains [trace_chains $block]
set lengths_before {}
dict for {index members} $chains {
  lappend lengths_before [llength $members]
}
set scan_lines {}
foreach inst $registers {
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set best ""
  dict for {index members} $chains {
    if {[clock_port [[[lindex $members 0] findITerm CLK] getNet]] ne $domain} {
      continue
    }
    foreach member $members {
      set gap [distance [center $member] [center $inst]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $index $member]
      }
    }
  }
  if {$best eq ""} {
    error "eco_place: no chain clocked from $domain for [$inst getName]"
  }
  lassign $best gap index member
  set shift_in [$member findITerm SCD]
  [$inst findITerm SCD] connect [$shift_in getNet]
  [$inst findITerm SCE] connect [nearest_enable $block $inst $fanout]
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_[llength $scan_lines]"]
  }
  $shift_in disconnect
  $shift_in connect [$output getNet]
  set members [dict get $chains $index]
  set position [lsearch -exact $members $member]
  dict set chains $index [linsert $members $position $inst]
  lappend scan_lines [format "  %-36s chain %d ahead of %s" [$inst getName] $index [$member getName]]
}
connect_supplies

# LEGALIZATION
# Every cell of the base is locked, so that only the new cells move.
set statuses {}
foreach inst [$block getInsts] {
  if {![info exists is_added($inst)]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set starts {}
foreach inst $added {
  lappend starts $inst [center $inst]
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set placement [sta::redirect_string_end]
if {$failed} {
  puts $placement
  error "eco_place: $message"
}
set largest 0
foreach {inst start} $starts {
  set largest [expr {max($largest, [distance $start [center $inst]])}]
}

# CHAIN REPORT
set chains [trace_chains $block]
set report {}
dict for {index members} $chains {
  set length 0.0
  set last [center [lindex $members 0]]
  foreach member $members {
    set length [expr {$length + [distance $last [center $member]] / double($dbu)}]
    set last [center $member]
  }
  lappend report [format "chain %d  %-8s %5d flip-flops  %7.0f um  first %s  last %s" $index \
    [clock_port [[[lindex $members 0] findITerm CLK] getNet]] [llength $members] $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set channel [open $eco/reports/scan_chains.txt w]
puts $channel [join $report \n]
close $channel

set channel [open $eco/reports/eco_place.txt w]
puts $channel "eco_place: [llength $added] new cells placed, largest move from the start [format %.1f [expr {$largest / double($dbu)}]] um"
puts $channel "clock"
puts $channel [join $clock_lines \n]
puts $channel "scan (chain lengths before: $lengths_before)"
puts $channel [join $scan_lines \n]
puts $channel [join $report \n]
close $channel
puts [join [concat $clock_lines $scan_lines $report] \n]

save_stage $eco/2_eco_place.odb
