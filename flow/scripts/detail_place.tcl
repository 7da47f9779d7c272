source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/room.tcl
open_stage $build/5_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, placed here so that
# every later repair sizes it against its load.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# SHIFT RESETS
# In shift the core reset comes straight from its pin, and its removal checks at the
# synchronizer and at the late-clocked word registers fail by up to 0.43 ns. The flow's
# mode cannot see them, because it releases the reset through the synchronizer and has no
# hold check from the pin, so a delay cell follows the port buffer and no repair may take
# it out. Assertion is asynchronous and bounded to a core period in func, which the cell
# does not approach.
set delay_cells {}
foreach port $::env(DELAYED_RESETS) {
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach pin [$port_net getITerms] {
    set buffer [$pin getInst]
  }
  if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "detail_place: $port has no port buffer of its own"
  }
  set reset_net [[$buffer findITerm X] getNet]
  set cell [odb::dbInst_create $block [$db findMaster $::env(RESET_DELAY_CELL)] ${port}_delay]
  set delayed [odb::dbNet_create $block ${port}_delayed]
  foreach pin [$reset_net getITerms] {
    if {![$pin isOutputSignal]} {
      $pin disconnect
      $pin connect $delayed
    }
  }
  [$cell findITerm A] connect $reset_net
  [$cell findITerm X] connect $delayed
  $cell setLocation {*}[$buffer getLocation]
  $cell setPlacementStatus PLACED
  lappend delay_cells $cell
}
connect_supplies
foreach cell $delay_cells {
  $cell setDoNotTouch 1
}

# ELECTRICAL REPAIR
# Slew, capacitance and the kit's fanout limit of 8, with clocks left ideal for the tree.
estimate_parasitics -placement
hold_data_slew
repair_design
connect_supplies

# LEGALIZATION
keep_room
detailed_placement

# TIMING REPAIR
# Drivers are sized against the placed wires before timing is judged; a register that
# selects across a unit band otherwise drives hundreds of microns with its smallest size.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
connect_supplies
detailed_placement
optimize_mirroring
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set report [sta::redirect_string_end]
if {$failed} {
  puts $report
  error "detail_place: $message"
}

save_stage $build/6_detail_place.odb
