set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
set_thread_count $::env(TIMING_ECO_THREADS)
set round $::env(TIMING_ECO_ROUND)
set source [expr {$round == 1 ? "11_route_repair" : "12_timing_eco_[expr {$round - 1}]"}]
read_db $build/$source.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# The route repair reads every net that it touches on placement estimates, which put hold
# at the SRAM data inputs about 0.17 ns better and their slew about 0.2 ns lower than the
# extracted route (run 11, before the repair). Two such pins therefore passed its margins
# and failed sign-off. This stage reads the route's extraction from a fresh session, as the
# final stage does, and changes nothing but single cells at the failing pins. The fill
# comes out before the estimates, as in the route repair.
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $build/timing_eco_$round/slow.spef
read_spef -corner fast $build/timing_eco_$round/fast.spef

# The port budgets refer to the register nearest the mean clock arrival, picked when the
# constraints are read. Read before the extraction, they picked one whose routed fast
# latency is 0.046 ns later than the pick on extracted wires, and hold at scan_in[3] read
# 0.055 ns in the flow against 0.004 ns at sign-off (run 11).
read_constraints
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set limit [expr {0.02 * [llength [$block getInsts]]}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing > $limit} {
  puts $annotation
  error "timing_eco: parasitics missing"
}

set records [net_records $block]
set old_cells {}
foreach inst [$block getInsts] {
  lappend old_cells $inst
}

proc pin_location {name} {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  lassign [$pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc setup_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $endpoints
}

proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $endpoints
}

# The SRAMs' own input slew limit (0.595 ns at the slow corner) lies far below the 1.0 ns
# that the repairs hold other data nets to, so their input pins are read one by one.
proc macro_slews {bound} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set name [$term getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $bound} {
        lappend pins [list $name $slew]
      }
    }
  }
  return $pins
}

# The SRAMs' read data have a capacitance limit of their own (64 fF), which a long wire to
# the register that takes the data can pass. Loads are in fF at the slow corner.
proc pin_load {name} {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  return [expr {[[get_nets [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
}

proc macro_loads {bound} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set load [pin_load [$term getName]]
      if {$load > $bound} {
        lappend pins [list [$term getName] $load]
      }
    }
  }
  return $pins
}

set lines {}
lappend lines "Round $round, extracted route of $source.odb, flow mode"
lappend lines "Setup at slow below [format %.3f $::env(TIMING_ECO_SETUP_MARGIN)] ns, before:"
set setup_before [setup_endpoints $::env(TIMING_ECO_SETUP_MARGIN)]
foreach endpoint $setup_before {
  lappend lines [format "  %-60s %7.4f" {*}$endpoint]
}
lappend lines "Hold at fast below [format %.3f $::env(TIMING_ECO_HOLD_MARGIN)] ns, before:"
set hold_before [hold_endpoints $::env(TIMING_ECO_HOLD_MARGIN)]
foreach endpoint $hold_before {
  lappend lines [format "  %-60s %7.4f" {*}$endpoint]
}
lappend lines "SRAM input slew at slow above [format %.3f $::env(TIMING_ECO_MACRO_SLEW)] ns, before:"
set slew_before [macro_slews $::env(TIMING_ECO_MACRO_SLEW)]
foreach pin $slew_before {
  lappend lines [format "  %-60s %7.4f" {*}$pin]
}
lappend lines "SRAM output load at slow above $::env(TIMING_ECO_MACRO_LOAD) fF, before:"
set load_before [macro_loads $::env(TIMING_ECO_MACRO_LOAD)]
foreach pin $load_before {
  lappend lines [format "  %-60s %7.2f" {*}$pin]
}
set count [expr {[llength $setup_before] + [llength $hold_before] + [llength $slew_before] + [llength $load_before]}]
if {$count > $::env(TIMING_ECO_MAX_CELLS)} {
  error "timing_eco: $count pins to mend, more than $::env(TIMING_ECO_MAX_CELLS); the route repair has failed"
}

# SETUP
# Endpoints short of the setup margin are mended first, by sizing cells up on their paths,
# which adds no cell and no net. The route repair works on placement estimates and left one
# endpoint 2 ps short at the final extraction in run 15. The global route is opened for
# changes before any edit, since the resizer reports each one to it.
global_route -start_incremental
set masters [dict create]
foreach inst $old_cells {
  dict set masters $inst [[$inst getMaster] getName]
}
if {[llength $setup_before]} {
  repair_timing -setup -setup_margin $::env(TIMING_ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap
}
set resized {}
foreach inst $old_cells {
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    lappend resized $inst
    lappend lines "  resized [$inst getName] from [dict get $masters $inst] to [[$inst getMaster] getName]"
  }
}

# SLEW
# A buffer beside the SRAM pin takes the long wire's load off the weak driver.
set index 0
foreach pin $slew_before {
  set name [lindex $pin 0]
  insert_buffer -buffer_cell $::env(TIMING_ECO_BUFFER) -load_pins [get_pins $name] -location [pin_location $name] \
    -buffer_name timing_eco_${round}_buffer_$index -net_name timing_eco_${round}_net_$index
  lappend lines "  buffer timing_eco_${round}_buffer_$index at $name"
  incr index
}

# LOAD
# A buffer beside the SRAM pin takes the loads of its read data net, so that the SRAM drives
# the buffer alone.
set loads 0
foreach pin $load_before {
  set name [lindex $pin 0]
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [get_pins [$term getName]]
    }
  }
  insert_buffer -buffer_cell $::env(TIMING_ECO_BUFFER) -load_pins $sinks -location [pin_location $name] \
    -buffer_name timing_eco_${round}_load_$loads -net_name timing_eco_${round}_load_net_$loads
  lappend lines "  buffer timing_eco_${round}_load_$loads at $name, [llength $sinks] loads"
  incr loads
}

# HOLD
# A delay cell goes in front of each endpoint still short of the margin, where setup leaves
# room for it at the slow corner. An endpoint with less room takes the short delay cell.
# Ports and endpoints without room for either are listed only.
# The resizer times each net that it changed on its placement estimate and keeps the
# extraction everywhere else, so no estimate is run again after the extraction.
set delays 0
foreach endpoint [hold_endpoints $::env(TIMING_ECO_HOLD_MARGIN)] {
  set name [lindex $endpoint 0]
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    lappend lines "  skipped $name: a port"
    continue
  }
  set setup [get_property $pins slack_max]
  if {$setup >= $::env(TIMING_ECO_SETUP_ROOM)} {
    set cell $::env(TIMING_ECO_HOLD_CELL)
  } elseif {$setup >= $::env(TIMING_ECO_SHORT_ROOM)} {
    set cell $::env(TIMING_ECO_SHORT_CELL)
  } else {
    lappend lines [format "  skipped %s: setup slack %.3f ns" $name $setup]
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_location $name] \
    -buffer_name timing_eco_${round}_hold_$delays -net_name timing_eco_${round}_hold_net_$delays
  lappend lines "  delay cell timing_eco_${round}_hold_$delays ($cell) at $name"
  incr delays
}

# SRAM PIN DIODES
set pin_diodes [sram_diodes $block timing_eco_${round}_diode]
lappend lines "  $pin_diodes SRAM pin diodes"

# PLACEMENT
# Only the new and resized cells are legalized, into the room that the fill left.
set statuses {}
foreach inst $old_cells {
  if {$inst in $resized} {
    continue
  }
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
  error "timing_eco: $message"
}
lappend lines "After the changes, new nets on placement estimates:"
foreach endpoint $setup_before {
  set name [lindex $endpoint 0]
  if {[get_pins -quiet $name] ne ""} {
    lappend lines [format "  %-60s setup %7.4f" $name [get_property [get_pins $name] slack_max]]
  }
}
foreach endpoint $hold_before {
  set name [lindex $endpoint 0]
  if {[get_pins -quiet $name] ne ""} {
    lappend lines [format "  %-60s hold %7.4f" $name [get_property [get_pins $name] slack_min]]
  }
}
foreach pin $slew_before {
  set name [lindex $pin 0]
  lappend lines [format "  %-60s slew %7.4f" $name [get_property [get_pins $name] slew_max]]
}
foreach pin $load_before {
  set name [lindex $pin 0]
  lappend lines [format "  %-60s load %7.2f" $name [pin_load $name]]
}

# INCREMENTAL ROUTE
set changed [changed_nets $block $records]
set released [release_nets $block $changed]
global_route -end_incremental
set unguided [unguided_nets $block]
lappend lines "timing_eco: round $round, [llength $resized] cells resized, $index slew buffers, $loads load buffers, $delays delay cells, [llength $changed] nets changed, $released wires taken out"
puts [lindex $lines end]
if {$unguided} {
  error "timing_eco: $unguided nets have no global route"
}
filler_placement $::env(FILL_CELLS)
connect_supplies
detailed_route -output_drc $build/reports/timing_eco_${round}_drc.rpt -verbose 1
set markers [router_markers $build/reports/timing_eco_${round}_drc.rpt]

# ANTENNAS
lappend lines {*}[repair_antenna_rounds $block timing_eco $build/reports/timing_eco_${round}_drc.rpt]
set markers [router_markers $build/reports/timing_eco_${round}_drc.rpt]
set unrouted [unrouted_nets $block]
if {$unrouted} {
  error "timing_eco: $unrouted nets have no wire after detailed routing"
}
lappend lines "router violations: $markers"
sta::redirect_string_begin
check_antennas -verbose
lappend lines [sta::redirect_string_end]

set channel [open $build/reports/timing_eco_$round.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

save_stage $build/[expr {$round == $::env(TIMING_ECO_ROUNDS) ? "12_timing_eco" : "12_timing_eco_$round"}].odb
