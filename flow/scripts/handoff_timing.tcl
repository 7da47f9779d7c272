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
report_parasitic_annotation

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
write_timing_model -library_name chdec_$corner -cell_name chdec $handoff/chdec_$corner.lib
