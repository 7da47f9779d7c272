set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
set eco $::env(ECO_BUILD)
open_stage $eco/2_eco_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc slack_summary {} {
  set text {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      lappend text "$corner $delay [format %.3f [get_property $path slack]]"
    }
  }
  return [join $text ", "]
}

# ECO ENDPOINTS
# The registers that the patch added or rewired, whose paths the repair may change.
source $eco/objects/eco_patch.tcl
set added {}
foreach register $eco_registers {
  lappend added [lindex $register 0]
}
set endpoints $added
foreach rewire $eco_rewires {
  lappend endpoints [lindex $rewire 0]
}
proc endpoint_slacks {endpoints} {
  set lines {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} {
      error "eco_repair: no pin $name/D"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend lines [format "  %-44s setup %7.3f  hold %7.3f" $name $setup $hold]
  }
  return $lines
}

# FREEZE
# Only the nets that the ECO changed and the cells that it added may be repaired.
set records [read_records $eco/objects/base_nets.txt]
set changed [changed_nets $block $records]
array set is_changed {}
foreach net $changed {
  set is_changed($net) 1
}
array set is_base {}
foreach inst [$block getInsts] {
  set is_base([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![info exists is_changed($net)]} {
    $net setDoNotTouch 1
  }
}
set before [slack_summary]
puts "eco_repair: [llength $changed] nets changed, before $before"

# REPAIR
# Slew, capacitance, fanout and setup on the changed nets and new cells. The setup repair
# also visits the base's failing endpoints, but can change nothing there.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# STRAIGHTEN
# A new gate starts beside the drivers of the base nets that it reads, so a cone whose side
# inputs come from far away can send a late signal out and back: in run 16, the path from
# u_lvu0.u_traceback.last, beside accept_q, went 600 um through three new gates placed at
# their side inputs, and the repair left -0.159 ns. Where an ECO endpoint still misses the
# margin, the new cells on its worst path are moved onto the line between the path's fixed
# cells (each at the mean of its neighbours on the path), legalized with the base locked,
# and repaired again. The side inputs then take the long wires; those nets are the ECO's
# to buffer.
proc path_chain {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack] 0]
  set chain {}
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst ne "NULL" && [lindex $chain end] ne $inst} {
      lappend chain $inst
    }
  }
  return $chain
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# A new gate is one of the patch's cells or one that the repair added; new registers stay.
proc is_new_gate {inst} {
  set name [$inst getName]
  if {[lsearch -exact $::added $name] >= 0} {
    return 0
  }
  return [expr {[string match eco_* $name] || ![info exists ::is_base($name)]}]
}
set straightened {}
for {set round 1} {$round <= $::env(ECO_STRAIGHTEN_ROUNDS)} {incr round} {
  set moved 0
  foreach name $endpoints {
    set pin [get_pins $name/D]
    set slack [get_property $pin slack_max]
    if {$slack >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    set chain [path_chain $pin]
    array unset position
    set movable {}
    foreach inst $chain {
      set position($inst) [inst_center $inst]
      if {[is_new_gate $inst]} {
        lappend movable $inst
      }
    }
    if {![llength $movable]} {
      continue
    }
    for {set sweep 0} {$sweep < 50} {incr sweep} {
      for {set i 1} {$i < [llength $chain] - 1} {incr i} {
        set inst [lindex $chain $i]
        if {[lsearch -exact $movable $inst] < 0} {
          continue
        }
        lassign $position([lindex $chain [expr {$i - 1}]]) x0 y0
        lassign $position([lindex $chain [expr {$i + 1}]]) x1 y1
        set position($inst) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      }
    }
    set names {}
    foreach inst $movable {
      lassign $position($inst) x y
      set box [$inst getBBox]
      $inst setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2.0)}] \
        [expr {round($y - ([$box yMax] - [$box yMin]) / 2.0)}]
      lappend names [$inst getName]
    }
    lappend straightened [format "  round %d  %-44s setup %7.3f  moved %s" $round $name $slack [join $names " "]]
    incr moved
  }
  if {!$moved} {
    break
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![is_new_gate $inst]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "eco_repair: straightened\n[join $straightened \n]"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# HOLD
# Hold is mended with delay cells rather than a hold repair, which would put its buffers
# on base nets. A new register whose paths are short gets the delay cell on its output,
# so that the unit's late paths through the same endpoint are not slowed. Its margin is
# wider than the flow's, because placement estimates read such a path 0.35 ns better than
# the extracted route did on the first trial of this ECO. The ECO's endpoints and the new
# registers' shift inputs then get a delay cell ahead of the pin where still short.
set delays 0
foreach name $added {
  set path [lindex [find_timing_paths -path_delay min -from [get_pins $name/CLK]] 0]
  if {$path ne "" && [get_property $path slack] < $::env(ECO_HOLD_MARGIN)} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects [get_pins $name/Q]] \
      -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
    incr delays
  }
}
estimate_parasitics -placement
set hold_pins {}
foreach name $endpoints {
  lappend hold_pins [get_pins $name/D]
}
foreach name $added {
  lappend hold_pins [get_pins $name/SCD]
}
foreach pin $hold_pins {
  if {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold_$delays \
      -net_name eco_hold_net_$delays
    incr delays
  }
}
estimate_parasitics -placement
set after [slack_summary]

# SRAM PIN DIODES
# A net that the repair split at an SRAM pin gets its diode again.
set pin_diodes [sram_diodes $block eco_repair_diode]

# REPAIR CELLS
# Buffers from the repair take the ECO's prefix. The ECO's cells are legalized again, the
# repair having resized some, with the base locked.
set repair_cells {}
foreach inst [$block getInsts] {
  if {![info exists is_base([$inst getName])]} {
    lappend repair_cells $inst
  }
}
set index 0
foreach inst $repair_cells {
  if {![string match eco_* [$inst getName]]} {
    $inst rename eco_repair_$index
    incr index
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [lsearch -exact $added [$inst getName]] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
connect_supplies
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set failed [catch {check_placement -verbose} message]
if {$failed} {
  error "eco_repair: $message"
}

set channel [open $eco/reports/eco_repair.txt w]
puts $channel "Timing on placement estimates, slow_1p08V_125C and fast_1p32V_m40C, flow mode"
puts $channel "eco_repair: [llength $changed] nets changed against the base"
puts $channel "eco_repair: before $before"
puts $channel "eco_repair: after $after"
puts $channel "eco_repair: [llength $repair_cells] repair cells, $delays of them hold delay cells, $pin_diodes SRAM pin diodes"
puts $channel "Straightened paths (endpoint, its setup slack before, new cells moved onto the path's line)"
if {[llength $straightened]} {
  puts $channel [join $straightened \n]
} else {
  puts $channel "  none"
}
puts $channel "ECO endpoints"
puts $channel [join [endpoint_slacks $endpoints] \n]
close $channel
puts "eco_repair: [llength $repair_cells] repair cells, after $after"

save_stage $eco/3_eco_repair.odb
