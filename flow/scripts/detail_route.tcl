set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
open_stage $build/9_global_route.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
# Plain fill only, placed before detailed routing: the kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
connect_supplies

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# CHECKS
set channel [open $build/reports/route_checks.txt w]
sta::redirect_string_begin
check_antennas -verbose
set antennas [sta::redirect_string_end]
puts $channel $antennas
puts $antennas
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set drc [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts $channel "router violations: $markers"
close $channel
puts "detail_route: $markers router violations"

save_stage $build/10_detail_route.odb
source $::env(FLOW_SCRIPTS)/route_repair.tcl
