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
# The functional hand-off constraints are read without the driving cells of the clock
# ports, because write_timing_model adds that cell's delay into every arc and the chip
# drives the clocks with its own tree.
set channel [open $handoff/chdec_func.sdc]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*\[get_ports \{(clk|reg_clk)\}\]$} $constraints {} constraints] != 2} {
  error "handoff_timing: chdec_func.sdc has no driving cell on clk and reg_clk"
}
eval $constraints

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
