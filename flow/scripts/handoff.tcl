set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
open_stage $build/final.odb

set handoff $build/handoff
file mkdir $handoff
set mode $::env(SIGNOFF_MODE)

# CONSTRAINTS
write_sdc -no_timestamp $handoff/chdec_$mode.sdc

# The abstract, netlist and parasitics do not depend on the mode, so only the functional
# session goes on to write them.
if {$mode ne "func"} {
  exit
}

# ABSTRACT
# Each layer that the block uses is obstructed over the whole outline, which leaves
# TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $handoff/chdec.lef

# NETLIST
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/chdec.v

# PARASITICS
# The platform's rules hold a single extraction corner, so the slow and fast files carry
# the same parasitics and the corners differ in their Liberty only.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $handoff/chdec_slow.spef
file copy -force $handoff/chdec_slow.spef $handoff/chdec_fast.spef
