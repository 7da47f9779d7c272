set build $::env(FLOW_BUILD)
set handoff $build/handoff
set corner $::env(HANDOFF_CORNER)
set check $build/handoff_check
set tolerance $::env(HANDOFF_TOLERANCE)

# LIBERTY AND ABSTRACT
# The chip reads the block as integration will: its timing model of this corner and its
# abstract, beside the kit's cells.
switch $corner {
  slow {
    read_liberty $::env(SLOW_LIB)
    set analysis max
  }
  fast {
    read_liberty $::env(FAST_LIB)
    set analysis min
  }
  default {
    error "handoff_chip: unknown corner $corner"
  }
}
read_liberty $handoff/chdec_$corner.lib
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $handoff/chdec.lef

# PORT BUDGETS
# The functional hand-off constraints give each port its clock and its time outside the block.
set channel [open $handoff/chdec_func.sdc]
set constraints [read $channel]
close $channel
set budgets {}
foreach line [split $constraints \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> direction delay clock side port]} {
    error "handoff_chip: chdec_func.sdc, unread line: $line"
  }
  dict set budgets $port $clock $side $delay
}

# REFERENCE ARRIVALS
# The flat session of this corner gives each clock's arrival at its reference register.
set channel [open $check/flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $channel]] \n] {
  switch [lindex $line 0] {
    latency {
      dict set latency [lindex $line 1] [expr {$analysis eq "max" ? [lindex $line 3] : [lindex $line 2]}]
    }
    port {
      dict set flat [lindex $line 1] [lindex $line 2]
    }
    default {
      error "handoff_chip: flat_$corner.txt, unread line: $line"
    }
  }
}
close $channel

# CHIP NETLIST
# A register launches each input and a sg13g2_buf_4 drives the pin, as the constraints'
# driving cell does. A register captures each output. Buses are joined from their most
# significant bit, as the model declares them.
set clocks {clk reg_clk clk_outside reg_clk_outside}
set held {scan_en test_mode}
set resets {rst_n reg_rst_n}
set flop sg13g2_dfrbpq_1
set netlist [list "module chip ([join [concat $clocks $held $resets] {, }]);" \
  "  input [join [concat $clocks $held $resets] {, }];"]
set nets {}
set external {}
set index 0
foreach pin [lsort -dictionary [get_lib_pins chdec/*]] {
  set port [get_name $pin]
  if {[$pin is_bus] || $port in [concat VDD VSS $clocks $held $resets]} {
    continue
  }
  if {![dict exists $budgets $port]} {
    error "handoff_chip: $port has no budget in chdec_func.sdc"
  }
  set clock [lindex [dict keys [dict get $budgets $port]] 0]
  set net port_$index
  lappend netlist "  wire $net;"
  if {[get_property $pin direction] eq "input"} {
    lappend netlist "  wire launch_q_$index;" \
      "  $flop launch_$index (.CLK(${clock}_outside), .D(launch_q_$index), .RESET_B(1'b1), .Q(launch_q_$index));" \
      "  sg13g2_buf_4 drive_$index (.A(launch_q_$index), .X($net));"
    dict set external $port [list $index input $clock]
  } else {
    lappend netlist "  $flop capture_$index (.CLK(${clock}_outside), .D($net), .RESET_B(1'b1), .Q());"
    dict set external $port [list $index output $clock]
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict set nets $bus $bit $net
  } else {
    dict set nets $port {} $net
  }
  incr index
}
set pins {}
dict for {name bits} $nets {
  if {[dict exists $bits {}]} {
    lappend pins "    .$name ([dict get $bits {}])"
  } else {
    set joined [lmap bit [lsort -integer -decreasing [dict keys $bits]] {dict get $bits $bit}]
    lappend pins "    .$name ({[join $joined {, }]})"
  }
}
foreach port [concat clk reg_clk $held $resets] {
  lappend pins "    .$port ($port)"
}
lappend netlist "  chdec u_chdec (\n[join $pins ",\n"]\n  );" "endmodule"
set channel [open $check/chip.v w]
puts $channel [join $netlist \n]
close $channel
read_verilog $check/chip.v
link_design chip

# CLOCKS
# The block's clock pins take the chip's clocks with no tree before them, so the model's own
# insertion is all there is. The chip's registers at the ports run on a copy of each clock
# whose source latency is the reference register's arrival.
foreach {clock period setup} {clk 7.518 0.225 reg_clk 40.0 1.2} {
  create_clock -name $clock -period $period [get_ports $clock]
  create_clock -name ${clock}_outside -period $period [get_ports ${clock}_outside]
  set_clock_latency -source [dict get $latency $clock] [get_clocks ${clock}_outside]
  foreach {from to} [list $clock ${clock}_outside ${clock}_outside $clock] {
    set_clock_uncertainty -setup $setup -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.05 -from [get_clocks $from] -to [get_clocks $to]
  }
}
set_propagated_clock [all_clocks]

# The models count from the edge at the clock pin, with the slew of the constraints'
# sg13g2_buf_8 already inside them, and the hand-off step took that cell's nominal delay out of
# their arcs. The edge therefore reaches each clock pin sharp, that delay after the clock's
# source. A driving cell here would be timed on the model's lumped pin capacitance instead of
# the routed clock net and put its slew on the pin a second time.
set_input_transition 0 [get_ports {clk reg_clk}]
set channel [open $build/handoff_ocv_$corner.txt]
set drivers {}
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "clock"} {
    dict set drivers [lindex $line 1] [lindex $line 2]
  }
}
close $channel
foreach clock {clk reg_clk} {
  if {![dict exists $drivers $clock]} {
    error "handoff_chip: handoff_ocv_$corner.txt gives no driving cell delay for $clock"
  }
  set_clock_latency -source [dict get $drivers $clock] [get_clocks $clock]
}
set_clock_groups -asynchronous -group {clk clk_outside} -group {reg_clk reg_clk_outside}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PATHS OUTSIDE
# Each launch takes the input budget from the clock edge to the pin, and each capture asks the
# output budget before the next edge, at the budget table's load.
dict for {port entry} $external {
  lassign $entry index direction clock
  set budget [dict get $budgets $port $clock $analysis]
  if {$direction eq "input"} {
    set_assigned_delay -cell -$analysis -from [get_pins launch_$index/CLK] -to [get_pins launch_$index/Q] $budget
    set_assigned_delay -cell -$analysis -from [get_pins drive_$index/A] -to [get_pins drive_$index/X] 0.0
  } else {
    set check_side [expr {$analysis eq "max" ? "-setup" : "-hold"}]
    set_assigned_check $check_side -$analysis -from [get_pins capture_$index/CLK] -to [get_pins capture_$index/D] $budget
    set load [expr {[string match out_* $port] ? 0.020 : 0.010}]
    set_load [expr {$load - [get_property [get_lib_pins */$flop/D] capacitance]}] [get_nets port_$index]
  }
}

# PORT BY PORT
source $::env(FLOW_SCRIPTS)/port_slack.tcl
set worst 0.0
set worst_port ""
set failures 0
set untimed 0
set channel [open $check/chip_$corner.txt w]
foreach port [lsort -dictionary [dict keys $flat]] {
  set expected [dict get $flat $port]
  set slack [port_slack [get_pins u_chdec/$port] $analysis]
  set slack [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]
  if {$expected eq "none" || $slack eq "none"} {
    set verdict [expr {$expected eq $slack ? "untimed" : "FAIL"}]
    set difference ""
  } else {
    set difference [format %+.4f [expr {$slack - $expected}]]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  if {$verdict eq "untimed"} {
    incr untimed
  }
  puts $channel [format "%-14s %10s %10s %8s %s" $port $expected $slack $difference $verdict]
}
close $channel
puts "handoff_chip: $corner, [dict size $flat] ports ($untimed untimed in both), worst disagreement $worst ns at $worst_port, tolerance $tolerance ns, $failures failed"
if {$failures} {
  exec cat $check/chip_$corner.txt >@ stdout
  error "handoff_chip: $failures ports disagree with flat timing at $corner"
}
