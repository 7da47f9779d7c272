set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
set_thread_count $::env(TIMING_ECO_THREADS)
open_stage $build/11_route_repair.odb

# The extraction rewrites the stored wires, and the detailed router then stops on
# diagonal segments (DRT-1010), so it runs in a session of its own and only its files
# go on to the timing ECO.
remove_fillers
estimate_parasitics -placement
file mkdir $build/timing_eco
extract_corners $build/timing_eco
