source $::env(FLOW_SCRIPTS)/open.tcl
open_stage $build/6_detail_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flip-flop is traced back through clock gates and buffers to its clock port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      foreach input {CLK A} {
        set through [$inst findITerm $input]
        if {$through ne "NULL"} {
          set next [$through getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan_chains: [$inst getName] is clocked from '$domain', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A flip-flop without a reset has its reset pin tied off.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# CHAIN ORDER
# Each domain is cut by height into bands of equal flop count, one chain a band. A chain
# runs through its band in an even number of strips, west to east and back, so that it
# starts and ends near the scan ports on the west edge.
proc order_chains {flops count strip} {
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set y0 [lindex $band 0 2]
    set y1 [lindex $band end 2]
    set strips [expr {max(2, 2 * round(($y1 - $y0) / (2.0 * $strip)))}]
    # Within a strip, the survivor word registers of each short span come first, so that a
    # word register, whose clock runs late, mostly shifts in from another one.
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set index [expr {min($strips - 1, int(($y - $y0) / max($y1 - $y0, 1.0) * $strips))}]
      set along [expr {$index % 2 == 0 ? $x : -$x}]
      set span [expr {int(floor($along / $::env(SCAN_SPAN)))}]
      set late [expr {[regexp $::env(WORD_REGISTERS) [$inst getName]] ? 0 : 1}]
      lappend keyed [list $index $along $inst $x $y $span $late]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 6 $ordered]
    set ordered [lsort -integer -index 5 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # A chain ends on a flip-flop with a reset, so that its scan output is known once reset
    # is asserted, and never on the first stage of a synchronizer.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $ordered $last 2]
      if {[has_reset $inst] && ![regexp {stage1$} [$inst getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan_chains: no flip-flop with a reset can end a chain"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lappend chains $ordered
  }
  return $chains
}
set strip $::env(SCAN_STRIP)
set chains [concat \
  [order_chains [dict get $flops clk] $::env(SCAN_CORE_CHAINS) $strip] \
  [order_chains [dict get $flops reg_clk] 1 $strip]]

# STITCHING
# scan_in[i] feeds the first flip-flop's SCD, each Q feeds the next SCD, and the last Q
# drives scan_out[i] through a buffer that replaces the port's tie cell.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set input_master [$db findMaster $::env(PORT_BUFFER)]
set report {}
set index 0
foreach chain $chains {
  # The scan inputs had no load when the ports were buffered, so each gets its buffer here.
  set input [$block findBTerm scan_in\[$index\]]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$index\]]
    $input connect $port_net
  }
  set input_buffer [odb::dbInst_create $block $input_master scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm A] connect $port_net
  [$input_buffer findITerm X] connect $previous
  set pin_box [$input getBBox]
  $input_buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $input_buffer setPlacementStatus PLACED
  set length 0.0
  set last_x [lindex $chain 0 3]
  set last_y [lindex $chain 0 4]
  foreach link $chain {
    lassign $link strip_index along inst x y span late
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  set output_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach pin [$output_net getITerms] {
    if {[$pin isOutputSignal]} {
      set tie [$pin getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_chains: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  set last [lindex $chain end 2]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  lappend report [format "chain %d  %-8s %5d flip-flops  %7.0f um  first %s  last %s" $index \
    [clock_root [[[lindex $chain 0 2] findITerm CLK] getNet]] [llength $chain] $length \
    [[lindex $chain 0 2] getName] [$last getName]]
  incr index
}

connect_supplies
detailed_placement
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set placement [sta::redirect_string_end]
if {$failed} {
  puts $placement
  error "scan_chains: $message"
}

file mkdir $build/reports
set channel [open $build/reports/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

save_stage $build/7_scan_chains.odb
