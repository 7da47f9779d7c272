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
