# ROOM FOR THE LATE CHANGE
# The acceptance registers and the configuration bank take the late change's gates, so the
# legalizations up to the clock tree keep free sites on both sides of them. The bank's
# registers are the sinks of its clock gate, found through the tree's buffers.
proc bank_registers {} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[[$block findInst $::env(ROOM_BANK_GATE)] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] in $::env(CTS_BUFFERS)} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc room_registers {} {
  set found [bank_registers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::env(ROOM_REGISTERS) [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_room {} {
  foreach inst [room_registers] {
    set_placement_padding -instances [get_cells [$inst getName]] -left $::env(ROOM_PADDING) -right $::env(ROOM_PADDING)
  }
}
