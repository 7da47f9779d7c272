set_thread_count 6
set build $::env(FLOW_BUILD)

# LIBERTY
# Stages from the clock tree on set ::two_corners before sourcing this file, so that hold
# is repaired at the fast corner in the same session as setup at the slow one.
if {[info exists ::two_corners] && $::two_corners} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

# Reads the constraints and stops on any name that matches nothing, which OpenSTA only warns about.
# The hand-off session passes 0, so that the views carry the signed-off constraints alone.
proc read_constraints {{flow_exceptions 1}} {
  sta::redirect_string_begin
  set failed [catch {source $::env(FLOW_SDC)} message]
  set warnings [sta::redirect_string_end]
  puts $warnings
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^.*(not found|matches nothing|no .* found).*$} $warnings line]} {
    error "constraints: a name matches nothing: $line"
  }
  # Scan enable and test mode are constants in every signed-off mode, so from the clock tree
  # on the flow does not time them as data. Their slew, capacitance and fanout are still repaired.
  if {$flow_exceptions && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -from [get_ports {scan_en test_mode}]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The repairs hold data nets to a slew well inside Liberty's limit (2.5 ns at the slow
# corner), which alone let a small gate drive a 470 um select net of the traceback. The
# limit lives in the flow's session only and is not part of the signed-off constraints.
proc hold_data_slew {} {
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}

proc open_stage {odb} {
  read_db $odb
  read_constraints
}

# Joins every cell added since the grid to the supplies and stops on any supply pin left open.
proc connect_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$pin getMTerm] getName] is on no supply net"
      }
    }
  }
}

proc save_stage {odb} {
  write_db $odb
}
