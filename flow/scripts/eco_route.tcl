source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set eco $::env(ECO_BUILD)
read_db $eco/3_eco_repair.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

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
# Diodes go beside the gates of nets that break the ratio, in room freed from fill, and
# those nets are routed again. The diodes then take the ECO's prefix.
array set present {}
foreach inst [$block getInsts] {
  set present([$inst getName]) 1
}
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_record $net]
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  set again [changed_nets $block $before]
  puts "eco_route: antenna round $round, [llength $again] nets changed, [release_nets $block $again] wires taken out"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  detailed_route -output_drc $eco/reports/eco_route_drc.rpt -verbose 1
  set markers [router_markers $eco/reports/eco_route_drc.rpt]
}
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
