# ROUTE REPAIR
# This part runs in the session of the detailed route. The router reads a stored route back
# wrongly, joining path segments across turns at extension points: on the run-07 route that
# gave diagonal segments (DRT-1010) and over 750,000 false markers. Within the session that
# made the route it keeps the route in memory, and routes again only the nets whose wires
# are taken out.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# Setup, hold, slew and capacitance are repaired once more on the routed wires, at the RC of
# each corner. The placement estimates go in first and the extraction overwrites them, so
# that a net that the repair changes is timed on its estimated wire and not on none, as in
# run 08 (+0.020 ns in the repair's view, -0.855 ns at sign-off). Estimates from the global
# routes are not usable here: the resizer stops with RSZ-0074 on nets whose guides no
# longer reach every pin. The fill comes out first, because removing cells after the
# estimates stops the next repair with EST-0104 (inconsistent parasitics state).
remove_fillers
estimate_parasitics -placement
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
set extracted_before [slack_summary]
puts "route_repair: before $extracted_before"

# Each net's pins, with their cells' places and masters. A net whose record changes in a
# repair is routed again: the repair adds, moves and resizes cells, removes buffers and
# swaps pins.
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

proc net_records {block} {
  set records [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set records [$net getName] [net_record $net]
    }
  }
  return $records
}

proc changed_nets {block before} {
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_record $net])} {
      lappend nets $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# A tree net that reaches far can give the registers on it a clock edge slower than
# sign-off allows at clock pins (179 ps against 150 ps at the typical corner on an 800 um
# net of run 07). Such a net gets a repeater halfway to its far loads, which take their
# clock from it.
proc repeat_slow_clock_nets {block first} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_REACH) * $dbu}]
  set count $first
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $::env(CLOCK_SLEW_LIMIT)} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$pin ne $driver && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} {
      continue
    }
    # insert_buffer keeps the timer's parasitics in step with the new cell and net.
    set loads {}
    foreach pin $far {
      lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(CLOCK_REPEATER) -net [get_nets [$net getName]] -load_pins $loads \
      -location [list $x $y] -buffer_name clock_repeater_$count -net_name clock_repeated_$count
    foreach repeated [$block getNets] {
      if {[string match clock_repeated_$count* [$repeated getName]]} {
        $repeated setSigType CLOCK
      }
    }
    puts "route_repair: [$net getName] at [format %.3f $worst] ns, [llength $far] far loads behind clock_repeater_$count"
    incr count
  }
  return [expr {$count - $first}]
}

proc route_again {build} {
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1
}

# A net whose pins change loses its extracted parasitics and falls back to its placement
# estimate until the route is extracted again. That extraction must come from a new
# session: a second extraction in one session read the run-07 route 1 ns slower than a new
# session did (-1.599 against -0.551 ns). The repair therefore makes one round, and the
# final stage extracts the result.

# CLOCK AND TIMING REPAIR
set before [net_records $block]
global_route -start_incremental
# A repeater stands midway to its far loads, so its own net can still be slow where the loads
# lie far from the driver (run 16: 0.202 ns at slow on clock_repeated_730474, 300 um from its
# loads). Each round takes the nets that the round before made too.
set repeaters 0
for {set round 0} {$round < 3} {incr round} {
  set added [repeat_slow_clock_nets $block $repeaters]
  if {!$added} {
    break
  }
  incr repeaters $added
}
connect_supplies
hold_data_slew
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
# The timing repairs add delay cells and buffers after the slew repair, and in run 09 one
# SRAM data input ended at 0.602 ns of slew against its own limit of 0.595 ns. The nets that
# they made are held to the same margins once more.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
set diodes [sram_diodes $block route_repair_diode]
connect_supplies
detailed_placement
set repaired [slack_summary]

# Wires of the changed nets come out before the global routes are brought up to date, so
# that the router takes each of them from its new guide.
set changed [changed_nets $block $before]
set repair_changes [llength $changed]
set removed [destroy_wires $changed]
puts "route_repair: $repeaters clock repeaters, $diodes SRAM pin diodes, $repair_changes nets changed, $removed wires taken out"
global_route -end_incremental
route_again $build

# ANTENNAS
# Diodes go beside the gates of nets that still break the ratio, in the room that fill
# leaves once it is taken out, and those nets are routed again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  set before [net_records $block]
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  set changed [changed_nets $block $before]
  puts "route_repair: antenna round $round, [llength $changed] nets changed, [destroy_wires $changed] wires taken out"
  route_again $build
}
sta::redirect_string_begin
check_antennas -verbose
set antennas [sta::redirect_string_end]
set failed [catch {check_placement -verbose} message]
if {$failed} {
  error "route_repair: $message"
}

set markers 0
if {[file exists $build/reports/route_repair_drc.rpt]} {
  set drc [open $build/reports/route_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}

save_stage $build/11_route_repair.odb

set channel [open $build/reports/route_repair.txt w]
puts $channel "route_repair: before $extracted_before"
puts $channel "route_repair: $repeaters clock repeaters, $diodes SRAM pin diodes, $repair_changes nets changed, $removed wires taken out"
puts $channel [join [sram_diode_report $block] \n]
puts $channel "route_repair: after the repair, changed nets on placement estimates, $repaired"
puts $channel "router violations: $markers"
puts $channel $antennas
close $channel
