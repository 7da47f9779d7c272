set ::two_corners 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/diodes.tcl
open_stage $build/8_clock_tree.odb

set block [ord::get_db_block]

# SRAM PIN DIODES
# The diodes go in ahead of the repairs, which then see their load and fanout.
set diodes [sram_diodes $block sram_diode]
connect_supplies
detailed_placement
puts "global_route: $diodes SRAM pin diodes"

# ROUTING RESOURCES
# Signals use Metal2 to Metal5, with Metal1 for pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow that it cannot clear, which ends
# the flow before detailed routing; the congestion map is written either way.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance, setup and hold are repaired against the routed wires, and the nets of
# moved cells are routed again incrementally after each legalization.
estimate_parasitics -global_routing
hold_data_slew
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
# Hold buffers keep out of the setup margin. Without it a delay cell went onto a BMU
# metric register's output for one scan input, 0.77 ns in front of its array loads.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
connect_supplies

# ANTENNAS
# Diodes go in before fill, while the rows still have room for them.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies

# LAST SETUP REPAIR
# Hold buffers, legalization and the diodes took 0.07 to 0.14 ns back after the setup
# repair (run 09's placement), so setup is repaired once more on the final global routes.
# A net that the repairs split gets its SRAM pin diode again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
global_route -start_incremental
set diodes [sram_diodes $block sram_diode]
puts "global_route: $diodes SRAM pin diodes after the repairs"
connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_setup.rpt
connect_supplies
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set placement [sta::redirect_string_end]
if {$failed} {
  puts $placement
  error "global_route: $message"
}

save_stage $build/9_global_route.odb

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set channel [open $build/reports/global_route_timing.txt w]
sta::redirect_string_begin
puts "Global route at slow_1p08V_125C and fast_1p32V_m40C, flow mode, parasitics from global routes"
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 3
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
puts [join [sram_diode_report $block] \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 3
set text [sta::redirect_string_end]
puts $channel $text
close $channel
puts $text
