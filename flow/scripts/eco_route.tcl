source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set eco $::env(ECO_BUILD)
read_db $eco/3_eco_repair.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# INCREMENTAL ROUTE
# The nets whose pins differ from the base's lose their wires and get new global routes.
# Everything else keeps its stored wires, which the detailed router reads back.
set records [read_records $eco/objects/base_nets.txt]
set changed [changed_nets $block $records]
global_route -start_incremental
set released [release_nets $block $changed]
global_route -end_incremental
set unguided [unguided_nets $block]
puts "eco_route: [llength $changed] nets changed, $released wires taken out, $unguided nets without a global route"
if {$unguided} {
  error "eco_route: $unguided nets have no global route"
}

filler_placement $::env(FILL_CELLS)
connect_supplies
detailed_route -output_drc $eco/reports/eco_route_drc.rpt -verbose 1
set markers [router_markers $eco/reports/eco_route_drc.rpt]
puts "eco_route: $markers router violations"

# ANTENNAS
# The diodes take the ECO's prefix.
array set present {}
foreach inst [$block getInsts] {
  set present([$inst getName]) 1
}
foreach line [repair_antenna_rounds $block eco_route $eco/reports/eco_route_drc.rpt] {
  puts $line
}
set markers [router_markers $eco/reports/eco_route_drc.rpt]
set diodes 0
foreach inst [$block getInsts] {
  if {![info exists present([$inst getName])] && ![is_fill $inst]} {
    $inst rename eco_antenna_$diodes
    incr diodes
  }
}

set unrouted [unrouted_nets $block]
if {$unrouted} {
  error "eco_route: $unrouted nets have no wire after detailed routing"
}

sta::redirect_string_begin
check_antennas -verbose
set antennas [sta::redirect_string_end]
set failed [catch {check_placement -verbose} message]
if {$failed} {
  error "eco_route: $message"
}

set channel [open $eco/reports/eco_route.txt w]
puts $channel "eco_route: [llength $changed] nets changed against the base, $released wires taken out, $unguided nets without a global route"
puts $channel "router violations: $markers"
puts $channel "antenna diodes added: $diodes"
puts $channel $antennas
close $channel

save_stage $eco/4_eco_route.odb
