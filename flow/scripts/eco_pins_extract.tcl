set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
set eco $::env(ECO_BUILD)
open_stage $eco/4_eco_route.odb

# The extraction rewrites the stored wires, so it runs in a session of its own, as in the
# base's timing ECO, and only its files go on to the next session.
remove_fillers
estimate_parasitics -placement
file mkdir $eco/eco_pins
extract_corners $eco/eco_pins
