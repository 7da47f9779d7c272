set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
set eco $::env(ECO_BUILD)
read_db $eco/4_eco_route.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED ROUTE
# The detailed router can move a base wire that the ECO did not release. In runs 20 and 21
# it lengthened the net into u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0] from 53.6 to 73.1 fF,
# and the pin's slew passed the SRAM's limit. The SRAM pins are therefore read again on the
# ECO's extracted route, with the base's timing ECO bounds, and a buffer goes beside each pin
# over them.
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $eco/eco_pins/slow.spef
read_spef -corner fast $eco/eco_pins/fast.spef
read_constraints
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set limit [expr {0.02 * [llength [$block getInsts]]}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing > $limit} {
  puts $annotation
  error "eco_pins: parasitics missing"
}

proc pin_location {name} {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  lassign [$pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc pin_load {name} {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  return [expr {[[get_nets [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
}

# Input slew in ns and output load in fF, at the slow corner
set slews {}
set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set name [$term getName]
    if {[$term isInputSignal]} {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $::env(TIMING_ECO_MACRO_SLEW)} {
        lappend slews [list $name $slew]
      }
    } elseif {[$term isOutputSignal]} {
      set load [pin_load $name]
      if {$load > $::env(TIMING_ECO_MACRO_LOAD)} {
        lappend loads [list $name $load]
      }
    }
  }
}

set lines {}
lappend lines "SRAM input slew at slow above $::env(TIMING_ECO_MACRO_SLEW) ns:"
foreach pin $slews {
  lappend lines [format "  %-60s %7.4f" {*}$pin]
}
lappend lines "SRAM output load at slow above $::env(TIMING_ECO_MACRO_LOAD) fF:"
foreach pin $loads {
  lappend lines [format "  %-60s %7.2f" {*}$pin]
}

# The route stays as it is when no pin is over.
if {![llength $slews] && ![llength $loads]} {
  lappend lines "eco_pins: no SRAM pin over its bound, the route is kept"
  set channel [open $eco/reports/eco_pins.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  file copy -force $eco/4_eco_route.odb $eco/5_eco_pins.odb
  exit
}

set records [net_records $block]
set old_cells [$block getInsts]
global_route -start_incremental

# BUFFERS
set index 0
foreach pin $slews {
  set name [lindex $pin 0]
  insert_buffer -buffer_cell $::env(TIMING_ECO_BUFFER) -load_pins [get_pins $name] -location [pin_location $name] \
    -buffer_name eco_pin_buffer_$index -net_name eco_pin_net_$index
  lappend lines "  buffer eco_pin_buffer_$index at $name"
  incr index
}
foreach pin $loads {
  set name [lindex $pin 0]
  set sinks {}
  foreach term [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [get_pins [$term getName]]
    }
  }
  insert_buffer -buffer_cell $::env(TIMING_ECO_BUFFER) -load_pins $sinks -location [pin_location $name] \
    -buffer_name eco_pin_buffer_$index -net_name eco_pin_net_$index
  lappend lines "  buffer eco_pin_buffer_$index at $name, [llength $sinks] loads"
  incr index
}

# SRAM PIN DIODES
set pin_diodes [sram_diodes $block eco_pin_diode]
lappend lines "  $pin_diodes SRAM pin diodes"

# PLACEMENT
# Only the new buffers and diodes are legalized.
set statuses {}
foreach inst $old_cells {
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
connect_supplies
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set failed [catch {check_placement -verbose} message]
if {$failed} {
  error "eco_pins: $message"
}
lappend lines "After the buffers, new nets on placement estimates:"
foreach pin $slews {
  set name [lindex $pin 0]
  lappend lines [format "  %-60s slew %7.4f" $name [get_property [get_pins $name] slew_max]]
}
foreach pin $loads {
  set name [lindex $pin 0]
  lappend lines [format "  %-60s load %7.2f" $name [pin_load $name]]
}

# INCREMENTAL ROUTE
set changed [changed_nets $block $records]
set released [release_nets $block $changed]
global_route -end_incremental
set unguided [unguided_nets $block]
lappend lines "eco_pins: $index buffers, [llength $changed] nets changed, $released wires taken out"
puts [lindex $lines end]
if {$unguided} {
  error "eco_pins: $unguided nets have no global route"
}
filler_placement $::env(FILL_CELLS)
connect_supplies
detailed_route -output_drc $eco/reports/eco_pins_drc.rpt -verbose 1

# ANTENNAS
# The diodes take the stage's prefix.
array set present {}
foreach inst [$block getInsts] {
  set present([$inst getName]) 1
}
lappend lines {*}[repair_antenna_rounds $block eco_pins $eco/reports/eco_pins_drc.rpt]
set diodes 0
foreach inst [$block getInsts] {
  if {![info exists present([$inst getName])] && ![is_fill $inst]} {
    $inst rename eco_pin_antenna_$diodes
    incr diodes
  }
}
set markers [router_markers $eco/reports/eco_pins_drc.rpt]
set unrouted [unrouted_nets $block]
if {$unrouted} {
  error "eco_pins: $unrouted nets have no wire after detailed routing"
}
lappend lines "router violations: $markers"
lappend lines "antenna diodes added: $diodes"
sta::redirect_string_begin
check_antennas -verbose
lappend lines [sta::redirect_string_end]

set channel [open $eco/reports/eco_pins.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

save_stage $eco/5_eco_pins.odb
