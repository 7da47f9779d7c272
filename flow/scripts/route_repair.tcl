set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
open_stage $build/10_detail_route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# Setup, hold, slew and capacitance are repaired once more on the routed wires, at the RC of
# each corner.
extract_corners $build
proc slack_summary {} {
  set text {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        error "route_repair: no $delay path at the $corner corner"
      }
      lappend text "$corner $delay [format %.3f [get_property $path slack]]"
    }
  }
  return [join $text ", "]
}
puts "route_repair: before [slack_summary]"

# Each net's pins, with their cells' places and masters, before the repair. A net whose
# record changes is routed again: the repair adds, moves and resizes cells, removes
# buffers and swaps pins.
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
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_record $net]
  }
}

# REPAIR
# Every port that switches gets a buffer of its own next to its pin.
remove_fillers
global_route -start_incremental
buffer_ports -inputs -outputs

# SHIFT RESETS
# In shift the core reset comes straight from its pin, and its removal checks at the
# synchronizer and at the late-clocked word registers fail by up to 0.43 ns. The flow's
# mode cannot see them, because it releases the reset through the synchronizer and has no
# hold check from the pin, so a delay cell follows the port buffer. Assertion is
# asynchronous and bounded to a core period in func, which the cell does not approach.
foreach port $::env(DELAYED_RESETS) {
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach pin [$port_net getITerms] {
    set buffer [$pin getInst]
  }
  if {$buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "route_repair: $port has no port buffer of its own"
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
}
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
connect_supplies
detailed_placement

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_record $net])} {
    dict set touched $name $net
  }
}
puts "route_repair: [dict size $touched] nets changed"
global_route -end_incremental

# Every signal wire is taken out and routed again from its guide. Detailed routing on top
# of wires read back from the database stopped on jogs at SRAM and port pins (DRT-1010).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE AND FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1

# ANTENNAS
# Diodes go beside the gates of nets that still break the ratio, in the room that fill
# leaves once it is taken out, and those nets are routed again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1
}
sta::redirect_string_begin
check_antennas -verbose
set antennas [sta::redirect_string_end]
set failed [catch {check_placement -verbose} message]
if {$failed} {
  error "route_repair: $message"
}

save_stage $build/11_route_repair.odb

extract_corners $build
set after [slack_summary]
set channel [open $build/reports/route_repair.txt w]
puts $channel "route_repair: [dict size $touched] nets changed by the repair"
puts $channel "route_repair: after $after"
puts $channel $antennas
close $channel
puts "route_repair: after $after"
