source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_ROOM_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round($::env(ECO_ROOM_WINDOW) * $dbu)}]
set chains [trace_chains $block]

# SITES
# Cells are put in buckets of the window's size, so that each window reads nine buckets.
# Density counts every cell but fill, and the room is the fill that a new cell can replace.
set buckets [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $window}] [expr {[$box yMin] / $window}]]
  dict lappend buckets $key $inst
}

proc window_figures {buckets macros window box} {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  set fill 0.0
  foreach inst $macros {
    set cell [$inst getBBox]
    set width [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set height [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  for {set column [expr {$x0 / $window - 1}]} {$column <= $x1 / $window} {incr column} {
    for {set row [expr {$y0 / $window - 1}]} {$row <= $y1 / $window} {incr row} {
      if {![dict exists $buckets [list $column $row]]} {
        continue
      }
      foreach inst [dict get $buckets [list $column $row]] {
        set cell [$inst getBBox]
        set width [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
        set height [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
        if {$width <= 0 || $height <= 0} {
          continue
        }
        if {[is_fill $inst]} {
          set fill [expr {$fill + double($width) * $height}]
        } else {
          set used [expr {$used + double($width) * $height}]
        }
      }
    }
  }
  return [list [expr {$used / $area}] [expr {$fill / 1e6}]]
}

# TARGETS
set targets {}
foreach inst [$block getInsts] {
  if {[regexp $::env(ECO_ROOM_REGISTERS) [$inst getName]]} {
    lappend targets $inst
  }
}
set bank_gate [$block findInst $::env(ECO_ROOM_BANK_GATE)]
if {$bank_gate eq "NULL"} {
  error "eco_room: no clock gate $::env(ECO_ROOM_BANK_GATE)"
}
foreach net [clock_tree_nets [[$bank_gate findITerm GCLK] getNet]] {
  foreach pin [$net getITerms] {
    if {[is_register [$pin getInst]] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend targets [$pin getInst]
    }
  }
}
if {![llength $targets]} {
  error "eco_room: no register matches $::env(ECO_ROOM_REGISTERS)"
}

# REPORT
set lines {}
lappend lines [format "%-44s %9s %9s %7s %9s  %-36s %5s %4s  %s" register x_um y_um density fill_um2 \
  clock_leaf sinks free scan_chain]
foreach inst $targets {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [window_figures $buckets $macros $window [list [expr {$x - $window / 2}] [expr {$y - $window / 2}] \
    [expr {$x + $window / 2}] [expr {$y + $window / 2}]]] density fill
  set clock_net [[$inst findITerm CLK] getNet]
  set sinks [llength [net_sinks $clock_net]]
  set place "none"
  dict for {index members} $chains {
    set position [lsearch -exact $members $inst]
    if {$position >= 0} {
      set place "$index ($position of [llength $members])"
    }
  }
  lappend lines [format "%-44s %9.2f %9.2f %6.1f%% %9.1f  %-36s %5d %4d  %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {100 * $density}] $fill \
    [$clock_net getName] $sinks [expr {$::env(ECO_FANOUT) - $sinks}] $place]
}

# Tree nets of the bank above its leaves, whose free fanout a new bank register can take
# without a new buffer.
lappend lines ""
lappend lines "clock tree of [$bank_gate getName]"
foreach net [clock_tree_nets [[$bank_gate findITerm GCLK] getNet]] {
  set sinks [llength [net_sinks $net]]
  lappend lines [format "  %-36s %5d sinks %4d free" [$net getName] $sinks [expr {$::env(ECO_FANOUT) - $sinks}]]
}

lappend lines ""
dict for {index members} $chains {
  lappend lines "chain $index: [llength $members] flip-flops"
}

file mkdir [file dirname $::env(ECO_ROOM_REPORT)]
set channel [open $::env(ECO_ROOM_REPORT) w]
puts $channel "Room for the late change in $::env(ECO_ROOM_ODB), window $::env(ECO_ROOM_WINDOW) um square"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
