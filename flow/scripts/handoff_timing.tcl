set build $::env(FLOW_BUILD)
set handoff $build/handoff
set corner $::env(HANDOFF_CORNER)

# LIBERTY
# Each corner's model is written in a session of its own with only that corner's views
# loaded. With both corners in one session the fast model came out with slow clock-to-output
# times, which hides hold misses at the top level.
switch $corner {
  slow {
    set libraries [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
  }
  typ {
    set libraries [concat $::env(TYP_LIB) $::env(MACRO_TYP_LIBS)]
  }
  fast {
    set libraries [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIBS)]
  }
  default {
    error "handoff_timing: unknown corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}

read_db $build/final.odb
read_spef $handoff/chdec_$corner.spef

# Drivers without loads stay unannotated, as in the flow's extraction. More than 2% of
# the instances means that the parasitics were not read, and the model would be optimistic.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set limit [expr {0.02 * [llength [[ord::get_db_block] getInsts]]}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing > $limit} {
  error "handoff_timing: chdec_$corner.spef leaves drivers unannotated"
}

# CONSTRAINTS
# The functional hand-off constraints are read whole, so that the clock tree sees the slew
# of the clock pins' driving cell. write_timing_model then counts that cell's delay into
# every arc, and the chip drives the clocks with its own tree, so the delay is taken out of
# the arcs below.
set channel [open $handoff/chdec_func.sdc]
set constraints [read $channel]
close $channel
if {[regexp -all -line {^set_driving_cell .*\[get_ports \{(clk|reg_clk)\}\]$} $constraints] != 2} {
  error "handoff_timing: chdec_func.sdc has no driving cell on clk and reg_clk"
}
eval $constraints

# ON-CHIP VARIATION AT THE PORTS
# write_timing_model leaves the derates out, so its arcs are nominal. Each port's slack is taken
# with and without them, less the change at the reference register, whose clock stands for
# the chip's own tree. What remains is the block's share, which handoff_ocv.py adds to the
# port's arcs together with the clock pin's driving cell delay.
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/port_slack.tcl
set references {}
set clocks {}
foreach {line clock pin port} [regexp -all -inline -line {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $constraints] {
  dict set references $clock [get_pins $pin]
  dict set clocks $port $clock
}
proc port_timing {references} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  dict for {clock pin} $references {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set arrivals [::clock_arrival::edges $vertex rise $side]
      if {[dict size $arrivals] != 1} {
        error "handoff_timing: no single $side arrival of $clock at [get_full_name $pin]"
      }
      dict set found latency $clock $side [sta::time_sta_ui [lindex [dict values $arrivals] 0]]
    }
  }
  foreach port [get_ports *] {
    foreach side {min max} {
      dict set found slack [get_full_name $port] $side [port_slack $port $side]
    }
  }
  return $found
}
set derated [port_timing $references]
unset_timing_derate
set nominal [port_timing $references]

# The driving cell's nominal delay to each clock pin, by which the model's arcs are moved to
# count from the edge at the pin. OpenSTA puts it on the way from the port to its loads, so
# it is the earliest arrival at the loads of the port's net.
set channel [open $build/handoff_ocv_$corner.txt w]
set drivers {}
foreach clock {clk reg_clk} {
  set times {}
  foreach load [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
    set arrivals [::clock_arrival::edges [lindex [$load vertices] 0] rise max]
    if {[dict size $arrivals] != 1} {
      error "handoff_timing: no single arrival at [get_full_name $load]"
    }
    lappend times [sta::time_sta_ui [lindex [dict values $arrivals] 0]]
  }
  if {![llength $times]} {
    error "handoff_timing: $clock drives no pin"
  }
  dict set drivers $clock [tcl::mathfunc::min {*}$times]
  puts $channel [format "clock %s %.5f" $clock [dict get $drivers $clock]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $clocks $name]} {
    continue
  }
  set clock [dict get $clocks $name]
  set slacks [list [dict get $derated slack $name max] [dict get $derated slack $name min]]
  if {"none" in $slacks} {
    continue
  }
  set late [expr {[dict get $derated latency $clock max] - [dict get $nominal latency $clock max]}]
  set early [expr {[dict get $nominal latency $clock min] - [dict get $derated latency $clock min]}]
  set sign [expr {[get_property $port direction] eq "input" ? -1 : 1}]
  set driver [dict get $drivers $clock]
  set setup [expr {[dict get $nominal slack $name max] - [dict get $derated slack $name max] + $sign * ($late - $driver)}]
  set hold [expr {[dict get $nominal slack $name min] - [dict get $derated slack $name min] + $sign * ($early + $driver)}]
  puts $channel [format "port %s %.5f %.5f" $name $setup $hold]
}

# write_timing_model's clock-to-output tables give at each load the block's arrival at that
# load plus the constraints' load, so at the budget load the arcs came out late by the table's
# slope times that load (0.027 ns at 20 fF at slow in run 17).
# handoff_ocv.py moves the tables back along their load axis by the load given here.
set loads [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $constraints]
if {![llength $loads]} {
  error "handoff_timing: chdec_func.sdc sets no port load"
}
foreach {line load port} $loads {
  puts $channel [format "load %s %.5f" $port $load]
}
close $channel

# TIMING MODEL
set model $handoff/chdec_$corner.lib
write_timing_model -library_name chdec_$corner -cell_name chdec $model

# SUPPLY PINS
# write_timing_model lists VDD and VSS as signal inputs. They are rewritten as supply pins at
# the corner's voltage, so that the chip's tools do not take them for unconstrained inputs.
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub {\n  nom_voltage *: ([0-9.]+);\n} $text "&  voltage_map (VDD, \\1);\n  voltage_map (VSS, 0.0);\n" text]} {
  error "handoff_timing: chdec_$corner.lib has no nominal voltage"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set signal "\n    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $signal $text] < 0} {
    error "handoff_timing: chdec_$corner.lib has no signal pin $supply"
  }
  set text [string map [list $signal "\n    pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : $supply;\n    }"] $text]
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
exec python3 $::env(FLOW_SCRIPTS)/handoff_ocv.py $model $build/handoff_ocv_$corner.txt \
  [expr {$corner eq "fast" ? "early" : "late"}] >@ stdout
