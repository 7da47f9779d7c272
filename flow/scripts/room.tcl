# ROOM FOR THE LATE CHANGE
# The acceptance registers and the configuration bank take the late change's gates, so the
# legalizations up to the clock tree keep free sites on both sides of them.

# The nets below the bank's clock gate, through the tree's buffers, in the order found
proc bank_clock_nets {} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $::env(ROOM_BANK_GATE)] findITerm GCLK] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc bank_registers {} {
  set found {}
  foreach net [bank_clock_nets] {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend found [$pin getInst]
      }
    }
  }
  return $found
}

proc acceptance_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::env(ROOM_REGISTERS) [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_room {} {
  foreach inst [concat [bank_registers] [acceptance_registers]] {
    set_placement_padding -instances [get_cells [$inst getName]] -left $::env(ROOM_PADDING) -right $::env(ROOM_PADDING)
  }
}
