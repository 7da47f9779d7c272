set_thread_count $::env(ECO_THREADS)

# CELL KINDS
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc net_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# CLOCK TREE
# The nets below a clock source, through the tree's buffers and delay cells, leaves last.
proc clock_tree_nets {source} {
  set nets [list $source]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach pin [net_sinks $net] {
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# SCAN CHAINS
# Each chain from scan_in[i], through the port buffer, from every flip-flop's Q to the next
# SCD, and through the scan_out buffer.
proc shift_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found $term
      }
    }
    foreach pin [net_sinks $net] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found $pin
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc trace_chains {block} {
  set chains [dict create]
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set members {}
    while {$net ne "NULL"} {
      set loads [shift_loads $net]
      if {[llength $loads] != 1} {
        error "scan chain $index: [$net getName] reaches [llength $loads] shift inputs or ports"
      }
      set load [lindex $loads 0]
      if {[string match *BTerm* $load]} {
        break
      }
      lappend members [$load getInst]
      set net [[[$load getInst] findITerm Q] getNet]
    }
    dict set chains $index $members
  }
  return $chains
}

# NET RECORDS
# A net's pins with their cells' places and masters. A net whose record differs from the
# base's is routed again.
proc net_record {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc net_records {block} {
  set records [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set records [$net getName] [net_record $net]
    }
  }
  return $records
}

proc read_records {path} {
  set records [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set records [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $records
}

proc changed_nets {block records} {
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $records $name] || [dict get $records $name] ne [net_record $net])} {
      lappend nets $net
    }
  }
  return $nets
}

# INCREMENTAL ROUTE
# Each given net is taken down and made again with the same name, type, rule and pins,
# inside the global router's incremental window. The router learns of changes only from
# the database's callbacks in that window, and a net made in an earlier session has no
# global route at all: touching one pin, or taking out the wire, left 144 nets without
# guides, which the detailed router then skipped without a marker. Taking the net down
# also takes out its wire.
proc release_nets {block nets} {
  set wires 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr wires
    }
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set pins [$net getITerms]
    set terms [$net getBTerms]
    foreach term $terms {
      $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach pin $pins {
      $pin connect $net
    }
    foreach term $terms {
      $term connect $net
    }
  }
  return $wires
}

proc unguided_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr count
    }
  }
  return $count
}

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc router_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $markers
}

# ANTENNAS
# Diodes go beside the gates of nets that break the ratio, in room freed from fill, and
# those nets are routed again, for at most three rounds. Returns a line for each round.
proc repair_antenna_rounds {block stage drc_report} {
  set lines {}
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set before [net_records $block]
    remove_fillers
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    set again [changed_nets $block $before]
    lappend lines "$stage: antenna round $round, [llength $again] nets changed, [release_nets $block $again] wires taken out"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1
  }
  return $lines
}
